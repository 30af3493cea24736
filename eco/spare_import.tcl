source flow/settings.tcl
set_thread_count $thread_count

# the spliced DEF as the routed database of the change
set spliced_def $::env(ECO_SPLICED_DEF)
set output_db $::env(ECO_ROUTED_DB)
file mkdir [file dirname $output_db]

read_libraries
read_def $spliced_def
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "eco: net [$net getName] has no wires"
  }
}
if {$unrouted} {
  error "eco: $unrouted nets of more than one pin have no wires"
}
puts "eco: [llength [$block getInsts]] cells and [llength [$block getNets]] nets read, every net of two pins or more routed"
write_db $output_db
