# Clock gate faults

set fault $::env(GATE_LEADS_FAULT)
set name $::env(GATE_LEADS_FAULT_GATE)
set out $::env(GATE_LEADS_FAULT_OUT)
read_db $::env(GATE_LEADS_FAULT_DB)
set block [ord::get_db_block]
puts "gate leads fault: $fault on $name in $::env(GATE_LEADS_FAULT_DB)"

set inst [$block findInst $name]
if {$inst eq "NULL"} { error "gate leads fault: no cell $name" }
$inst setDoNotTouch 0

switch $fault {
    gclk_open {
        # Open the gate's output
        set iterm [$inst findITerm GCLK]
        if {[$iterm getNet] eq "NULL"} { error "gate leads fault: $name/GCLK is open already" }
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        puts "gate leads fault: $name/GCLK disconnected"
    }
    gate_as_spare {
        # Give a functional gate a spare gate's name, in the database and in both corners' wires
        # The constraints then hold its GATE at 1, as they do for the spare gates, and its enable loses its check.
        set spare spare_gate_99
        $inst rename $spare
        set escaped [string map {. \\.} $name]
        foreach corner {slow fast} {
            set stream [open $::env(GATE_LEADS_FAULT_SPEF)_$corner.spef]
            set text [read $stream]
            close $stream
            set text [string map [list $escaped $spare] $text]
            set stream [open ${out}_$corner.spef w]
            puts -nonewline $stream $text
            close $stream
        }
        puts "gate leads fault: $name renamed $spare, wires written to ${out}_slow.spef and ${out}_fast.spef"
    }
    default { error "gate leads fault: no fault $fault" }
}
write_db $out.odb
puts "gate leads fault: written to $out.odb"
