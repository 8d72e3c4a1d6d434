# Routed grade layout with one SRAM clocked late

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set sram_name $::env(SPOIL_SRAM)

# Find the SRAM and a register's leaf net of the clk tree
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "no instance $sram_name in $::env(GOOD_DB)"
}
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set leaf [$term getNet]
    break
  }
}

# Clock the SRAM from the leaf, so that it is no longer ahead of its registers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
odb::dbWire_destroy [$leaf getWire]
set clock_pin [$sram findITerm A_CLK]
odb::dbWire_destroy [[$clock_pin getNet] getWire]
$clock_pin disconnect
$clock_pin connect $leaf
puts "bad case: $sram_name clocked from [$leaf getName]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5

write_db $::env(BAD_DB)
write_def $::env(BAD_DEF)
