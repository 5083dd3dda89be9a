read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set folder $::env(HANDOFF_FOLDER)

# netlists, with and without fill, tap and decap
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $folder/dethead.physical.v
write_verilog -remove_cells $physical $folder/dethead.v

# the supply pins hold only the M9 straps, where pdngen put them. the M8 straps join the pins
# here, in this session only, so that the abstract shows both layers the bumps can land on
foreach name {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {$box eq "NULL" || [$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  $pin setPlacementStatus FIRM
  if {$count == 0} {
    puts "Error: no M8 strap found on $name"
    exit 1
  }
  puts "handoff_views: $count M8 straps added to the $name pin"
}

# every occupied layer blocked whole. scripts/handoff_lef.py then keeps M1 to M7 only
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
puts "handoff_views: netlists and abstract written into $folder"
