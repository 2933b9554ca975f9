# one line for each instance of a stage's database: name and master
read_db $::env(ODB_FILE)
set out [open $::env(CELLS_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
