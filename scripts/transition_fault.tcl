# Transition report faults

set fault $::env(TRANSITION_FAULT)
set out $::env(TRANSITION_FAULT_OUT)
read_db $::env(TRANSITION_FAULT_DB)
set block [ord::get_db_block]
puts "transition fault: $fault in $::env(TRANSITION_FAULT_DB)"

switch $fault {
    hop_missing {
        # Rename stage 3's registers, so that no register of u_fft.u_stage3 feeds stage 4
        set renamed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match u_fft.u_stage3.* $name] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
            $inst setDoNotTouch 0
            $inst rename [string map {u_fft.u_stage3. u_fft.u_moved3.} $name]
            incr renamed
        }
        if {!$renamed} { error "transition fault: no register of u_fft.u_stage3 to rename" }
        puts "transition fault: $renamed stage 3 registers renamed"
    }
    default { error "transition fault: no fault $fault" }
}
write_db $out
puts "transition fault: written to $out"
