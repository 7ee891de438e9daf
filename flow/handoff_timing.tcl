set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CGP_CORNER)
set out $::env(CGP_HANDOFF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # the first release where the platform ships two, as sign-off reads them
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $libraries]} {
      error "handoff: no $group $vt library for $corner"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CGP_FINAL_DEF)

# Wires as routed, extracted by the corner's first session and read back by the next. The technology
# LEF gives the cuts no resistance, so they take the platform's values (ohms), as sign-off's
# extraction does.
set spef $out/cgp_$corner.spef
if {$::env(CGP_EXTRACT)} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# The view is written from the mode's constraints without set_driving_cell, which the model would
# otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(CGP_VIEW_SDC)
write_timing_model -library_name $::env(CGP_VIEW) -cell_name cgp $out/$::env(CGP_VIEW).lib
