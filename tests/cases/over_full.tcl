# Bad input for the floorplan check's utilization item: a copy of a routed database with unplaced
# buffers added until the cells cover 50% of the core, four points over the 46% target and three over
# what the check lets pass. Reads ODB, writes OUT.
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isFiller] || [string match DECAP* [$m getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$m getWidth] * double([$m getHeight])}]
}
set want [expr {0.50 * [[$block getCoreArea] area]}]
set each [expr {[$master getWidth] * double([$master getHeight])}]
set count [expr {int(ceil(($want - $cell_area) / $each))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master over_full_$i
}
puts "added $count buffers"
write_db $::env(OUT)
