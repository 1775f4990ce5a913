# Each line for picture.py holds a kind and a box in database units: the die, every logic cell,
# and the cells that the ECO added, named eco_* by the stage.
set database $::env(DATABASE)
if {![file exists $database]} {
  error "picture: no database at $database"
}
read_db $database
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set kind [expr {[string match eco_* [$inst getName]] ? "eco" : "cell"}]
  if {$kind eq "eco"} {
    incr added
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
if {$added == 0} {
  error "picture: no ECO cell in $database"
}
puts "picture: $added ECO cells"
