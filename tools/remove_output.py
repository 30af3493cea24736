# usage: remove_output.py PORT SOURCE.v TARGET.v

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

module_start = text.index("module ")
header_end = text.index(");", module_start)
header = text[module_start:header_end]
name = re.escape(port)

# port list of a plain header, then of an ANSI header
header = re.sub(r",\s*" + name + r"\b(?!\s*\[)", "", header)
header = re.sub(r"\b" + name + r"\s*,\s*", "", header)
header = re.sub(r",?\s*output\s+(wire\s+)?(\[[^\]]*\]\s*)?" + name + r"\b", "", header)
text = text[:module_start] + header + text[header_end:]
text = re.sub(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + name + r"\s*;", lambda m: "wire " + (m.group(2) or "") + port + ";", text)

# instances without connections
text = re.sub(r"^\s*[A-Za-z_][\w$]*\s+\\?[^\s(]+\s*\(\s*\);\s*$\n?", "", text, flags=re.M)

if re.search(r"\boutput\b[^;]*\b" + name + r"\b", text):
    sys.exit(f"{port} is still an output in {target}")
open(target, "w").write(text)
