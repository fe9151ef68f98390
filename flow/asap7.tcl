# ASAP7 kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Standard cells
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.27

# Liberty by corner and threshold voltage
proc corner_libs {corner flavors} {
  global lib_dir
  set files {}
  foreach vt $flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# LVT comes first, so flops, ties and the clock tree are LVT. The RVT views
# stay loaded because the clock gate and clock mux wrappers instantiate RVT
# cells by name.
set flavors {LVT RVT SLVT}
set slow_libs [corner_libs SS $flavors]
set synth_libs [corner_libs SS {LVT RVT}]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SLVT is held back from synthesis and left to timing repair, which keeps
# its share of the cells under the 32% limit.
set slvt_pattern *_ASAP7_75t_SL
set slvt_limit_pct 32

# Core clock period, the delay target for logic mapping
set clock_period_ps 1250

# Kit dont-use list plus DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Cells used by name
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# SRAM macros
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# Threads for OpenROAD, unless make passes its own count
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Parasitics estimate
set rc_script $platform_dir/setRC.tcl

# Read every physical and timing view for one OpenROAD session
proc read_kit_views {{extra_lefs {}} {extra_libs {}}} {
  global tech_lef cell_lefs sram_lefs slow_libs sram_libs
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $sram_libs $extra_libs] {
    read_liberty $lib
  }
}

# Read a mode's constraints, and stop on any object that they name but the
# netlist lacks, since the tool only warns about it
proc read_constraints {mode} {
  global top
  set file constraints/${top}_${mode}.sdc
  utl::teeStringBegin
  set failed [catch {read_sdc $file} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  if {[regexp -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $messages line]} {
    error "$file names an object that does not exist: $line"
  }
}
