# Reads a routed DEF with the kit's LEFs and writes it as an OpenROAD database.
source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
