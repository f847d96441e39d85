# Prints one setting of the flow as the grade and derivative in the environment give it:
#   tclsh flow/settings_value.tcl NAME
set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : ""}]
source flow/settings.tcl
puts [set [lindex $argv 0]]
