# Planted power script of the power breakdown test, with the lines that the breakdown reads
set ::so::here "/build/signoff/power_case/power"
set ::so::libs [list "/build/signoff/power_case/power/cells.lib" "/build/signoff/power_case/power/macro0.lib"]
read_spef $::so::spef
source $::so::annotate
puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
