# Ananas-TRG hand-off views

source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final/ananas_trg.odb

# Corner libraries and wire capacitance scale, typical beside the flow's two
set corner_suffix(typ) typ_1p20V_25C
set sram_corner_suffix(typ) typ_1p20V_25C
set capacitance_scale(typ) 1.0

proc read_corner_libraries {corner} {
    read_liberty $::pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$::corner_suffix($corner).lib
    foreach macro [list $::sram_2p $::sram_1p] {
        read_liberty $::pdk/sg13g2_sram/lib/${macro}_$::sram_corner_suffix($corner).lib
    }
}

switch $step {
    abstract {
        # Extract the routed wires once, and scale the capacitance for each corner as sign-off does
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
        set nominal $views/ananas_trg.nominal.spef
        write_spef $nominal
        set channel [open $nominal]
        set text [read $channel]
        close $channel
        foreach corner {slow typ fast} {
            set channel [open $views/ananas_trg.$corner.spef w]
            puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($corner) PF"]
            close $channel
        }
        file delete $nominal

        # Block the layers in use over the whole die, with the pins and supply straps cut out
        write_abstract_lef -bloat_occupied_layers $views/ananas_trg.lef
    }
    model {
        # One corner a session, since with several loaded every view takes the slow clock-to-output
        set corner $::env(VIEWS_CORNER)
        read_corner_libraries $corner
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        read_spef $views/ananas_trg.$corner.spef
        write_timing_model -library_name ananas_trg_$corner_suffix($corner) -cell_name ananas_trg \
            $views/ananas_trg_$corner.lib
    }
    sdc {
        # The mode's constraints as timed on the final layout, port budgets from the built tree
        set mode $::env(VIEWS_MODE)
        read_corner_libraries typ
        set ::clock_tree_built 1
        read_sdc $::env(VIEWS_SDC)
        read_spef $views/ananas_trg.typ.spef
        write_sdc -digits 4 $views/ananas_trg.$mode.sdc
    }
    default {
        error "unknown views step '$step'"
    }
}
