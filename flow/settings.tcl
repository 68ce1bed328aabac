# Ray engine layout settings

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Platform and run
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set threads [setting THREADS 4]
set top ray_engine
set netlist [setting NETLIST build/synth/ray_engine.v]
set flow_dir [setting FLOW_DIR build/flow]
set func_sdc [setting FUNC_SDC constraints/ray_engine_func.sdc]

# Macros
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}

# Floorplan
# The outline is fixed since the RTL freeze (commit 0631d6d): 56% utilization at
# 1.5:1 on that netlist gave a core of 256.176 x 172.800 um, a die of
# 260.496 x 177.120 um (46,139.1 um2). CORE_WIDTH= CORE_HEIGHT= (both empty) size
# the core from the netlist again.
set core_utilization 0.56
set core_aspect 1.5
set core_width [setting CORE_WIDTH 256.176]
set core_height [setting CORE_HEIGHT 172.800]
set core_margin 2.16
set west_band 36.0
set cordic_length 60.0
set pin_channel 10.0
set tap_pair_gap 14.0
set macro_halo 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density [setting PLACE_DENSITY 0.62]

# Cell libraries of one Vt flavour (R, L or SL) at one corner (SS, TT or FF)
proc liberty_files {flavour corner} {
    global lib_dir
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    set files {}
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
    return $files
}
