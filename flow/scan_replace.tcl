# Scan replacement

source flow/settings.tcl
load_checkpoint 4_pins
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# The twin has more pins, so the database refuses a plain swap: each flop is rebuilt under its own name with
# the same nets on D, Q, Q_N, CLK and RESET_B. SCE goes to scan_en. SCD reads the flop's own Q until stitching,
# so it carries a timed path and the load that the chain will give Q.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
}
puts "scan: [llength $flops] flops replaced by scan flops"

# Check no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} { error "scan: $plain flops kept no scan input" }

save_checkpoint 5_scan
