# Bad input for the grade's floorplan: runs flow/g130/floorplan.tcl with one
# setting forced to another value, whatever flow/g130/settings.tcl writes.
# FORCE_NAME and FORCE_VALUE name the setting and its value; the floorplan
# must stop with its "does not fit" message.
set ::force_name $::env(FORCE_NAME)
set ::force_value $::env(FORCE_VALUE)
proc force_setting {args} {
    set ::$::force_name $::force_value
}
set ::$::force_name $::force_value
trace add variable ::$::force_name write force_setting
puts "force_setting: $::force_name held at $::force_value"
source flow/g130/floorplan.tcl
