# Net names apart from instance names (PRE_FINAL_REPORT_TCL)
#
# The tree hooks name each net they add after the buffer that drives it. A SPEF reader takes a node
# of such a net, NAME:N, for pin N of the instance NAME, and leaves the net unannotated (STA-1652 on
# 362 nodes in the first final run). Each net whose name is also an instance's gets the suffix _net.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "net_names: $renamed nets renamed"
