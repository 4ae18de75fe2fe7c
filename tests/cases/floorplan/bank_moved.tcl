# bank 3 one placement site east of its place
read_db $::env(DB)
set bank [[ord::get_db_block] findInst {u_wcache.g_bank\[3\].u_bank.u_macro}]
if {$bank eq "NULL"} {
  puts "ERROR: no bank 3 in $::env(DB)"
  exit 1
}
# a FIRM instance keeps its origin, so the bank is freed for the move
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 54}] $y
$bank setPlacementStatus FIRM
write_db $::env(OUT)
