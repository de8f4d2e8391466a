# ============================================================================
# corners.tcl
# Timing views of all three flavours for the ECO
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)
set macros       {fakeregfile_128x64 fakeram7_256x34}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source $platform_dir/liberty_suppressions.tcl

# The kit's RVT FF view of the SIMPLE cells is a later release, whose XNOR2,
# XOR2 and HAxp5 carry a non-unate arc that the SS view lacks. With both
# corners loaded OpenSTA warns and drops that arc at FF. Sessions of one
# corner, as the views, the timing reports and sign-off run, keep it.
suppress_message STA 1111

if {![info exists corners]} {
    set corners {ss ff}
}
define_corners {*}$corners

# ----------------------------------------------------------------------------
# Clock gate views
# ----------------------------------------------------------------------------

# The kit's ICG arcs from CLK to GCLK carry a condition on ENA and SE, and
# OpenSTA passes no edge through a gate whose SE is held at 1. In shift that
# leaves every register behind a gate untimed, so the sessions read a
# run-time copy of the SEQ views without the condition. Power reads the
# kit's views unchanged, as its internal power tables keep their conditions.
if {![info exists icg_unconditional]} {
    set icg_unconditional 1
}
set liberty_copy $results_dir/eco_liberty
file mkdir $liberty_copy

proc seq_view {file} {
    if {!$::icg_unconditional} {
        return $file
    }
    set copy $::liberty_copy/[file tail $file]
    if {![file exists $copy]} {
        set source [open $file]
        set text [read $source]
        close $source
        set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
        if {$count == 0} {
            error "corners: no conditional ICG arc found in $file"
        }
        # Written under a private name first, as several sessions may start
        # together.
        set partial $copy.[pid]
        set target [open $partial w]
        puts -nonewline $target $text
        close $target
        file rename -force $partial $copy
    }
    return $copy
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# The SRAMs have only a typical view, which every corner reads. The SDC
# derates it.
foreach corner $corners {
    set suffix [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner [seq_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib]
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The closed database holds the LVT and SLVT cell views only. The RVT view
# is added once and stays in the ECO database.
proc read_eco_db {path} {
    read_db $path
    set rvt_lef $::platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    if {[[ord::get_db] findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
        read_lef $rvt_lef
    }
}
