set stage_input 3_place
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

# router hooks
set cts_options {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts.tcl]} {
    source $::env(PNR_HOOKS)/cts.tcl
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer may drive more than eight sinks.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter {*}$cts_options

# always-on buffers
# The trunks and the branches to the ungated registers switch in every workload window. Each of their
# nets drives one to four loads over at most 0.3 pF of wire, where a buf_16 draws about 0.04 mW at the
# typical corner and a buf_8 about 0.017 mW. They are sized down to buf_8, which keeps the slew at
# their loads under 0.25 ns at the slow corner. Buffers below a clock gate keep their size.
# The path to the ungated registers passes more of these buffers than the paths to the channels'
# coarse gates, so those registers come about 0.3 ns later at the slow corner. Their removal and hold
# paths gain from it, but the shift-mode port skew of the result_clk divider rises to 1.14 ns of its
# 1.2 ns (run r2).
set always_on_cell sg13g2_buf_8
proc always_on_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            continue
        }
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[always_on_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set block [ord::get_db_block]
set resized 0
foreach pad {u_pad_clk.u_cell u_pad_sample_clk.u_cell} {
    foreach inst [always_on_buffers [[[$block findInst $pad] findITerm p2c] getNet]] {
        if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
            $inst swapMaster [[ord::get_db] findMaster $always_on_cell]
            incr resized
        }
    }
}
puts "always-on clock buffers resized: $resized"

# port budgets after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair against the built tree
# Setup binds at the slow corner and hold at the fast one. Hold is kept 0.05 ns clear at both, because
# sign-off times the extracted wires, which the placement's estimates only approach, and the change
# stages after routing repair what is left on the same extraction as sign-off.
set hold_margin 0.05
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_corner_slacks
report_tns -digits 3
report_clock_latency -corner slow -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $layout_dir/reports/4_cts_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/4_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/4_cts_limits.txt

save_stage 4_cts
