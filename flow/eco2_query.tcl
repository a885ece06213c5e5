# ECO 2 net queries

# Find a register by its RTL name
# Synthesis appends the mapped flop type to the name (such as $_DFF_PP0_), which a change of enable or reset can
# change, so only the part before the dollar sign is matched.
proc find_register {block name} {
    set found {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "${name}\$" $plain] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name in the base database, expected exactly 1"
    }
    return [lindex $found 0]
}

proc register_net {block name} {
    set net [[[find_register $block $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco: register $name drives no net" }
    return $net
}

# Turn a Liberty function into a Tcl expression over the pin values in the array in
# Each input pin becomes $in(PIN). An operator that is not listed stops the query, because a guessed function could
# match the wrong net.
proc liberty_expression {text} {
    set result ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]|\S} $text] {
        switch -regexp -- $token {
            {^[A-Za-z_]} { append result "\$in($token)" }
            {^0$} { append result 0 }
            {^1$} { append result "\$::eco_mask" }
            {^!$} { append result "~" }
            {^[*&]$} { append result "&" }
            {^[+|]$} { append result "|" }
            {^[\^()]$} { append result $token }
            default { error "eco: cannot read the Liberty function '$text'" }
        }
    }
    return $result
}

# Return the expression of a combinational output pin, or "" for a register, memory or other cell without one
proc output_expression {master pin} {
    global eco_functions
    set key [$master getName]/$pin
    if {[info exists eco_functions($key)]} { return $eco_functions($key) }
    set expression ""
    if {![$master isSequential] && ![$master isBlock]} {
        set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
        if {$cell ne ""} {
            set port [$cell find_liberty_port $pin]
            if {$port ne "NULL" && $port ne "" && [$port function] ne ""} {
                set expression [liberty_expression [$port function]]
            }
        }
    }
    set eco_functions($key) $expression
    return $expression
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }
}

# Collect the nets of a pin's combinational fan-in cone
# The walk goes back through every cell with a Liberty function and stops at registers, memories and ports.
proc fanin_cone {iterm} {
    set cone [dict create]
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $cone [$net getName]]} continue
        dict set cone [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[output_expression [$inst getMaster] [[$driver getMTerm] getName]] eq ""} continue
        foreach input [signal_inputs $inst] { lappend queue [$input getNet] }
    }
    return $cone
}

# Evaluate a net as a truth table over the given register nets
# Each register net is a pattern of 2^n bits, bit k holding its value when the registers read k. A net whose cone
# reaches any other register, memory, port or open pin has no value ("").
proc net_table {net} {
    global eco_tables
    set name [$net getName]
    if {[dict exists $eco_tables $name]} { return [dict get $eco_tables $name] }
    set value ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set expression [output_expression [$inst getMaster] [[$driver getMTerm] getName]]
        if {$expression ne ""} {
            set known 1
            array unset in
            foreach input [signal_inputs $inst] {
                set source [$input getNet]
                set table [expr {$source eq "NULL" ? "" : [net_table $source]}]
                if {$table eq ""} { set known 0; break }
                set in([[$input getMTerm] getName]) $table
            }
            if {$known} { set value [expr "($expression) & \$::eco_mask"] }
        }
    }
    dict set eco_tables $name $value
    return $value
}

# Join nets that are buffered copies of one signal
# Placement repair splits a net's loads over buffers, so the signal and its copies share one function. Each is
# traced back through buffers to the net that logic drives, and that net stands for them all.
proc join_buffer_copies {nets} {
    set sources [dict create]
    foreach net $nets {
        set source $net
        while {1} {
            set driver [$source getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set input [[$driver getInst] findITerm A]
            if {[$input getNet] eq "NULL"} break
            set source [$input getNet]
        }
        dict set sources [$source getName] $source
    }
    dict values $sources
}

# Find the one net of a cone whose function over the registers is exactly the wanted truth table
# The registers are listed least significant first, and wanted is the set of their values, each read as an
# integer, for which the net is 1.
proc query_net {cone registers wanted role {all 0}} {
    global eco_tables eco_mask
    set count [llength $registers]
    set size [expr {1 << $count}]
    set eco_mask [expr {(1 << $size) - 1}]
    set eco_tables [dict create]
    set bit 0
    foreach net $registers {
        set table 0
        for {set k 0} {$k < $size} {incr k} {
            if {($k >> $bit) & 1} { set table [expr {$table | (1 << $k)}] }
        }
        dict set eco_tables [$net getName] $table
        incr bit
    }
    set target 0
    foreach k $wanted { set target [expr {$target | (1 << $k)}] }
    set found {}
    dict for {name net} $cone {
        if {$name in [lmap register $registers { $register getName }]} continue
        if {[net_table $net] eq $target} { lappend found $net }
    }
    set found [join_buffer_copies $found]
    if {$all} { return $found }
    set names [lmap net $found { $net getName }]
    if {[llength $found] == 0} { error "eco: no net in the STATUS read-back cone is the $role" }
    if {[llength $found] > 1} {
        error "eco: [llength $found] nets in the STATUS read-back cone are the $role: [join $names {, }]"
    }
    puts "eco: query for the $role found [lindex $names 0] among [dict size $cone] nets"
    return [lindex $found 0]
}

# Find the index decode and the register read select
# Both are searched in the read-back cones of holding_data[0] and holding_data[1], the STATUS bits that the read-back
# already carries. The index decode is address[3:0] == 4 over the decoder's address register. The select is
# in_register (address[13:4] == 10'h100) with no table read waiting, over address[13:4] and waiting. On release
# 1.5 only bit 0 reads the select in this polarity, and bit 1 reads its complement, so the cones are joined.
proc status_cone {block} {
    set cone [fanin_cone [[find_register $block {u_report.holding_data[0]}] findITerm D]]
    dict merge $cone [fanin_cone [[find_register $block {u_report.holding_data[1]}] findITerm D]]
}

# Find every net of the cone that is the complement of the register read select
# Each is a signal of its own with the same function, so any of them serves.
proc query_select_complements {block} {
    set high [lmap bit {4 5 6 7 8 9 10 11 12 13} { register_net $block "u_config.u_decoder.address\[$bit\]" }]
    lappend high [register_net $block u_config.u_decoder.waiting]
    set wanted {}
    for {set value 0} {$value < 2048} {incr value} { if {$value != 0x100} { lappend wanted $value } }
    query_net [status_cone $block] $high $wanted "complement of the register read select" 1
}

proc query_status_nets {block} {
    set cone [fanin_cone [[find_register $block {u_report.holding_data[0]}] findITerm D]]
    set cone [dict merge $cone [fanin_cone [[find_register $block {u_report.holding_data[1]}] findITerm D]]]
    set low [lmap bit {0 1 2 3} { register_net $block "u_config.u_decoder.address\[$bit\]" }]
    set index [query_net $cone $low 4 "index decode (address\[3:0\] == 4)"]
    set high [lmap bit {4 5 6 7 8 9 10 11 12 13} { register_net $block "u_config.u_decoder.address\[$bit\]" }]
    lappend high [register_net $block u_config.u_decoder.waiting]
    set select [query_net $cone $high 0x100 "register read select (in_register, no table read waiting)"]
    list $index $select
}
