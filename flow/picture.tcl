set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(ABSTRACTS)]} {
  foreach abstract $::env(ABSTRACTS) {
    read_lef $abstract.lef
  }
}
read_def $::env(DEF)

# VIEW
# Cells, macros, pins and the M7 straps; signal wires, rails and lower
# straps would hide the placement. Cells are drawn only above a few pixels,
# so the picture is taken at a fixed resolution and scaled down afterwards.

# A routed layout shows its signal and clock wires on M2 to M6 over the cells.
set options {}
if {[info exists ::env(ROUTED)]} {
  set hidden {M1 V1 M8 M9 V8 V9 Pad}
} else {
  set hidden {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 M8 M9 V8 V9 Pad}
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
