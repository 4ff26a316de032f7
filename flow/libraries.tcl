# TECHNOLOGY AND CELLS

set platform $::env(FLOW_HOME)/platforms/asap7
set site_width 0.054
set row_height 0.27

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Flops stay on the scan twins, and the kit's clock gates and level-triggered
# cells are kept out of repairs. The pattern *xp* also bars the HB delay
# cells, which hold repair frees for itself.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL* *ASRHQN*}
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# TIMING CORNERS
# A stage times the slow corner alone unless it names its corners before this
# file. The register file has one typical view, which serves every corner
# under the derates of the constraints.

if {![info exists corners]} {
  set corners ss
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# PARTITION VIEWS

if {[info exists ::env(ABSTRACTS)]} {
  foreach abstract $::env(ABSTRACTS) {
    read_lef $abstract.lef
    foreach corner $corners {
      read_liberty -corner $corner $abstract.$corner.lib
    }
  }
}
