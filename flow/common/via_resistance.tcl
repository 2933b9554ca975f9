# The platform's wire values set every cut layer to a tenth of the resistance
# that the technology LEF gives it, so the router's estimates and extraction
# read clock nets with many vias as fast. Sign-off extracts with the LEF's
# values: the gated clock pin of the rule checker's record registers read
# 0.14 ns of wire delay there and 0.01 ns here, and hold missed by 0.01 ns.
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER { set layer [lindex $words 1] }
    END { set layer "" }
    RESISTANCE {
      set cut [$tech findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT" && [string is double -strict [lindex $words 1]]} {
        $cut setResistance [lindex $words 1]
      }
    }
  }
}
close $lef
