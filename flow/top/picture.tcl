read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
read_lef $::env(PICTURE_TILE_LEF)
read_def $::env(PICTURE_DEF)

# cells and macros only, or with the signal routing, since the mesh would hide them
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad}
if {[info exists ::env(PICTURE_ROUTES)]} {
    set hidden {M1 M8 M9 V1 V7 V8 Pad}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
