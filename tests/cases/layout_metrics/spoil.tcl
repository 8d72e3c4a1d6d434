# Routed layout with too many hold cells and late SRAM clocks

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Add delay cells as hold repair would name them
# Five thousand of the smallest delay cell bring the share above 9%.
set master [$db findMaster sg13g2_dlygate4sd1_1]
for {set index 0} {$index < 5000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "bad case: 5000 delay cells named hold<N> added"

# Clock each SRAM from a register's leaf net, and route the change
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set leaf [$term getNet]
    break
  }
}
odb::dbWire_destroy [$leaf getWire]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    puts "bad case: [$inst getName] clocked from [$leaf getName]"
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5

write_db $::env(BAD_DB)
write_def $::env(BAD_DEF)
