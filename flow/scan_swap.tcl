# scan enable from its pad
set scan_enable_port_net [[$block findBTerm $scan_enable_port] getNet]
set scan_enable_net ""
foreach iterm [$scan_enable_port_net getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
        foreach pad_iterm [$pad getITerms] {
            if {[[$pad_iterm getMTerm] getIoType] eq "OUTPUT" && [$pad_iterm getNet] ne "NULL"} {
                set scan_enable_net [$pad_iterm getNet]
            }
        }
    }
}
if {$scan_enable_net eq ""} {
    error "scan: $scan_enable_port reaches no pad output"
}

# swap every register for its scan twin
# The kit's scan flops have two pins more, which swapMaster refuses, so each register is made anew.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped registers swapped, enable on [$scan_enable_net getName]"

# Repair removes buffers behind tie cells, and the scan-out buffers sit behind one until the chains are stitched.
foreach pattern $scan_out_cells {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
