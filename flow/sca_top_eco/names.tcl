# NET NAMES OF THE RESET ROUNDS ECO
# The ECO named each new net after the cell that drives it (eco_match drives
# the net eco_match), and a Verilog netlist can't hold a net and an instance of
# one name in one module. The nets take a suffix.
read_db build/sca_top_eco/reroute/sca_top.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match eco_* $name] || [$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
if {$renamed != 17} {
  error "names: $renamed nets renamed, 17 expected"
}
puts "names: $renamed nets renamed"
file mkdir build/sca_top_eco/names
write_db build/sca_top_eco/names/sca_top.odb
