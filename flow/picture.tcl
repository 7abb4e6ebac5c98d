read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The grid's wires and its M9 supply pins are dropped from this copy, since display controls need the
# interactive viewer.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -resolution 0.2 $::env(PICTURE)
