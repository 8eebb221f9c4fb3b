# Synthesis of ustka_rfe

# Take the output folder and the sources from the command line
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set memories {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256}
set_thread_count 4

# Read the cells at the slow corner in three thresholds, memories last because the first file sets the units
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach memory $memories {
  lappend libraries $lib_dir/$memory.lib
}
foreach library $libraries {
  read_liberty $library
}

# Record the libraries for the equivalence check
set record [open $out_dir/1_synth.libs w]
puts $record [join $libraries \n]
close $record

# Read the layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
  read_lef -library $platform/lef/$memory.lef
}

# Bar the platform's weak cells, DFFHQx4 and the cells that scan insertion owns
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* DFFASRHQNx1_ASAP7*}

# Keep each unit apart so that cells carry its name
set_keep_hierarchy rfe_ingress rfe_context rfe_alloc rfe_pagebuf rfe_gather rfe_regs

# Keep every register of the text, equal and constant ones too, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every memory even while nothing reads it yet, so that the floorplan always finds all 43
set_design_rules -keep_macros

# Name the reset ports, both asynchronous and each synchronized on its own clock
set_reset_inputs {rst_n ctrl_rst_n}

# Read the design
read_rtl -top ustka_rfe {*}$sources
link_design

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "Clock gates kept: [llength $clock_gates]"

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/ustka_rfe_func.sdc
read_sdc constraints/ustka_rfe_synth.sdc

# Build the netlist. For an ECO, SYNTH_LIKE names the folder of the run to
# follow, so that unchanged operators and module borders come out as they did there.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  lappend like_options -like [file join $::env(SYNTH_LIKE) 1_synth.choices] \
    -borders [file join $::env(SYNTH_LIKE) 1_synth.borders]
}
synthesize -stages $out_dir/synth_stages {*}$like_options

# Report
report_results
report_cell_usage
report_estimate -path_count 4
report_checks -path_count 8
report_wns
report_tns

# Write the flat netlist, names beginning with their unit
write_netlist -flat -paths $out_dir/1_synth.v
write_register_record -flat $out_dir/1_synth.registers.tsv

# Record the operators, register polarities and border times for a later ECO run
report_choices > $out_dir/1_synth.choices
report_borders > $out_dir/1_synth.borders
