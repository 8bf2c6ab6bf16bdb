set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# LIBRARIES
# Slow corner in three flavours. The cells come first because the first library sets the units,
# and the SRAM and partition views follow.
set nldm $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty [list \
    $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $nldm/fakeram_256x64.lib
foreach view $::env(SYNTH_MACRO_LIBS) {
  read_liberty $view
}

# DFFHQx4 has no scan twin, and scan flops are swapped in by the layout flow.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -include rtl {*}$blackboxes $::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names, values and polarity, so that the rtl check of sign-off and the
# equivalence check pair them with the RTL's. Choices whose arms agree are built so that a
# four-state simulation of the gates knows their value as the RTL does, because the top's
# unreset synchronizers otherwise left apb_prdata unknown after reset.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival. A zero latency makes synthesis count
# them so too, where it would otherwise give inputs the depth of its estimated tree.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated through their wrapper and must survive even where an enable is
# constant in this mode.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# Synthesis keeps no margin of its own. A further 10% on paths between registers left the
# partition's worst path 85 ps to spare by ideal clocks, against 22 ps at 5%, for 1% of area, as
# room for what placement and the clock tree take. High effort gave 7% less area than the default.
set_layout_estimate -figures {derate 0.10}
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_check_types -violators -digits 1 > $out/electrical.txt
report_self_check > $out/self_check.txt

# NETLIST
write_netlist $::env(SYNTH_NETLIST)
write_register_record $out/registers.tsv
