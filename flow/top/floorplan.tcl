# macros first, so that the pins can follow the tile columns and the spine
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
