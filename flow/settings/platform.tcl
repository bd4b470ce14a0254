# ------------------------------------------------------------------
# platform.tcl  ASAP7 files and cell names of every stage
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------

# Threshold name and the tag of its cell LEF.
set flavours {
    LVT  L
    RVT  R
    SLVT SL
}

# ------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------

proc corner_libs {corner} {
    global flavours lib_dir
    set files {}
    foreach {vt tag} $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set macro_names {fakeram_256x128 fakeregfile_64x64}
set macro_libs  [lmap name $macro_names { string cat $lib_dir/$name.lib }]

set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap {vt tag} $flavours { string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# The SRAM macros have no layout in the kit.
set cell_gds [lmap {vt tag} $flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]

set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl     $platform_dir/setRC.tcl
set rcx_rules  $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}

# The outside's driver, as the constraints name it, and the buffer that the flow puts at each port
set port_driver  BUFx2_ASAP7_75t_R
set port_buffer  BUFx2_ASAP7_75t_L

# Weak cells crowd the pins, DFFHQx4 has no scan twin, and scan flip-flops come in only by the scan swap.
# Clock gates stand only where the RTL instantiates them. Logic is LVT and SLVT only, because the fast grade
# needs the 20% that LVT gains over RVT on every path; taps and fill name their cells directly.
set dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFL*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
    SDF*_ASAP7*
    ICG*_ASAP7*
}

# Scan twins of the plain flip-flops, by drive strength.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
