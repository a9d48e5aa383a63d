# Swaps every DFFHQNx* for the SDFHx* of the same drive and threshold, with SE on the named net.
# Both have only QN, so the function stays and a chain inverts at each flop. SI stays open until
# the chains are stitched.
proc swap_scan_flops {enable} {
    set block [ord::get_db_block]
    set enable_net [$block findNet $enable]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}
