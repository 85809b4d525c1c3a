# macros first, so that the pins can follow the tile columns and the spine
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# settings of the layout tool that the later stages keep
if {[info exists ::env(TOOL_LAYOUT_TCL)]} {
    source $::env(TOOL_LAYOUT_TCL)
}
