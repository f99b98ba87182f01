# rltc_top clock branches

source $::env(PROJECT_ROOT)/flow/lib/top_floorplan.tcl
source $::env(PROJECT_ROOT)/flow/rltc_top/arrivals_cts.tcl
source $::env(PROJECT_ROOT)/flow/rltc_top/groups_cts.tcl

# The flow sources this file inside a procedure, so the names that the
# procedures below share are made global.
global block dbu trunk_master pad_master scenes repeater_spacing zero tolerance

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set scenes {slow fast}
set repeater_spacing [expr {$::env(CLOCK_REPEATER_SPACING) * $dbu}]

# Bring the builder's leaf buffers to their registers, and legalize
place_leaf_buffers $::env(CLOCK_LEAF_REACH)
detailed_placement

# Time the built subtrees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Place a clock buffer behind a net
proc add_buffer {master name x y input} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Find where a net is driven
proc driver_point {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [pin_centre [list [net_driver $net]]]
}

# Convert a database pin to a timing pin
proc timing_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# List the register clock pins that a subtree reaches
proc subtree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [timing_pin $iterm]
            }
        }
    }
    return $sinks
}

# Read a load's arrival at one corner
# The mean late arrival at the load's sinks, plus its own offset, such as
# a partition's latency inside its view.
proc load_arrival {load scene} {
    set total 0.0
    foreach pin [dict get $load sinks] {
        set arrival [clock_arrival $pin $scene max]
        if {$arrival eq ""} {
            error "clock_tree: no clock reaches [get_full_name $pin] at the $scene corner"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength [dict get $load sinks]] + [dict get $load inside $scene]}]
}

# Read a net's driver arrival at each corner
# A clock pin's own net counts from the clock's edge.
proc tap_arrival {net} {
    global scenes
    set arrivals [dict create]
    if {[llength [$net getBTerms]]} {
        foreach scene $scenes {
            dict set arrivals $scene 0.0
        }
        return $arrivals
    }
    set pin [timing_pin [net_driver $net]]
    foreach scene $scenes {
        dict set arrivals $scene [clock_arrival $pin $scene max]
    }
    return $arrivals
}

# Build an H-tree
# Each node is a trunk buffer at the middle of its span, which drives the
# nodes of both halves, with a repeater half way where the halves lie
# farther apart than the repeater spacing. The result lists every node's
# output net with its place.
proc build_htree {input name x_low x_high y levels} {
    global trunk_master repeater_spacing
    set x [expr {($x_low + $x_high) / 2.0}]
    set net [add_buffer $trunk_master $name $x $y $input]
    set nodes [list [list $net $x $y $levels]]
    if {$levels == 0} {
        return $nodes
    }
    set middle [expr {($x_low + $x_high) / 2.0}]
    foreach side {0 1} low [list $x_low $middle] high [list $middle $x_high] {
        set child_input $net
        set child_x [expr {($low + $high) / 2.0}]
        if {abs($child_x - $x) > $repeater_spacing} {
            set child_input [add_buffer $trunk_master ${name}_${side}r [expr {($x + $child_x) / 2}] $y $net]
        }
        lappend nodes {*}[build_htree $child_input ${name}_$side $low $high $y [expr {$levels - 1}]]
    }
    return $nodes
}

# Find the point of a branch's route at a distance from its tap
# The route runs east or west at the tap's height first, in the band of
# rows that the tap stands in, and then north or south to the head.
proc route_point {tap_x tap_y head_x head_y along} {
    set across [expr {abs($head_x - $tap_x)}]
    if {$along <= $across} {
        return [list [expr {$tap_x + ($head_x >= $tap_x ? 1 : -1) * $along}] $tap_y]
    }
    return [list $head_x [expr {$tap_y + ($head_y >= $tap_y ? 1 : -1) * ($along - $across)}]]
}

# Build a branch from a tap net to a load
# A trunk buffer next to the tap keeps the branch's wire off the tap, and
# further ones follow at most the repeater spacing apart. The pads stand
# 4 um apart along the route ahead of the load's head, so that no two
# buffers share a spot. An earlier build of the branch is removed first.
proc build_branch {load tap_net pads} {
    global block dbu trunk_master pad_master repeater_spacing
    set name [dict get $load name]
    for {set index 1} {[set inst [$block findInst clkbuf_branch_${name}_$index]] ne "NULL"} {incr index} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [$block findNet clknet_branch_${name}_$index]
    }
    lassign [driver_point $tap_net] tap_x tap_y
    set head_x [dict get $load x]
    set head_y [dict get $load y]
    set across [expr {abs($head_x - $tap_x)}]
    set distance [expr {$across + abs($head_y - $tap_y)}]
    set repeaters [expr {max(1, int(ceil(double($distance) / $repeater_spacing)))}]
    set input $tap_net
    set count 0
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {max(2 * $dbu, $distance * ($index - 1) / double($repeaters))}]
        set input [add_buffer $trunk_master clkbuf_branch_${name}_[incr count] {*}[route_point $tap_x $tap_y $head_x $head_y $along] $input]
    }
    for {set index $pads} {$index >= 1} {incr index -1} {
        set along [expr {max(0, $distance - $index * 4 * $dbu)}]
        set input [add_buffer $pad_master clkbuf_branch_${name}_[incr count] {*}[route_point $tap_x $tap_y $head_x $head_y $along] $input]
    }
    if {[dict get $load head_master] ne ""} {
        set input [add_buffer [dict get $load head_master] clkbuf_branch_${name}_[incr count] $head_x $head_y $input]
    }
    foreach iterm [dict get $load inputs] {
        $iterm disconnect
        $iterm connect $input
    }
    return $repeaters
}

# Legalize what the branches added
proc settle {} {
    detailed_placement
    estimate_parasitics -placement
    update_arrivals
}

# Find the roots
set core_mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set core_root [[$core_mux findITerm Y] getNet]
set partitions [instances_of rltc_port]

# Read the partition's own latency of each clock pin from its views
# The middle of the earliest and latest register serves the core and
# register clocks, whose registers are balanced with the top's. The
# latest serves the port clock, which the capture registers must follow.
set latency [dict create]
foreach pin_name {core_clk reg_clk prt_clk} {
    foreach scene $scenes {
        lassign [view_clock_latency [view_of_scene $scene] $pin_name] earliest latest
        if {$earliest <= 0} {
            set earliest $latest
        }
        dict set latency $pin_name middle $scene [expr {($earliest + $latest) / 2.0}]
        dict set latency $pin_name latest $scene $latest
    }
    utl::info FLW 1014 [format "Partition %s latency from the views: SS %.1f to %.1f ps, FF up to %.1f ps." $pin_name \
        [expr {2 * [dict get $latency $pin_name middle slow] - [dict get $latency $pin_name latest slow]}] \
        [dict get $latency $pin_name latest slow] [dict get $latency $pin_name latest fast]]
}

# Describe a load of the upper tree
# inputs are the pins that the branch drives, sinks the register clock
# pins whose mean arrival is judged, inside a delay added to that mean,
# and offset the load's aim against the root's common arrival at each
# corner. judged lists the corners whose mean error counts.
proc describe_load {name kind inputs sinks x y head_master inside offset judged} {
    return [dict create name $name kind $kind inputs $inputs sinks $sinks x $x y $y \
        head_master $head_master inside $inside offset $offset judged $judged \
        own $::zero correction 0.0 done 0]
}

set zero [dict create slow 0.0 fast 0.0]
set loads [dict create core {} reg {} prt0 {} prt1 {} prt2 {} prt3 {}]

# Collect the groups and gates under each root
# Clock gates that stand within 5 um of each other share one branch, with
# a head buffer among them.
proc group_loads {root_net key} {
    global trunk_master zero scenes dbu
    set found {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_group_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        lassign [pin_centre [list $iterm]] x y
        set sinks [subtree_sinks $output]
        set bundled 0
        if {[string match ICG* $master]} {
            set index 0
            foreach load $found {
                if {[dict get $load master] eq $master && abs([dict get $load x] - $x) + abs([dict get $load y] - $y) <= 5 * $dbu} {
                    dict lappend load inputs $iterm
                    dict set load sinks [concat [dict get $load sinks] $sinks]
                    dict set load head_master $trunk_master
                    lset found $index $load
                    set bundled 1
                    break
                }
                incr index
            }
        }
        if {!$bundled} {
            set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
            set load [describe_load $name group [list $iterm] $sinks $x $y "" $zero $zero $scenes]
            dict set load master $master
            lappend found $load
        }
    }
    return $found
}
dict set loads core [group_loads $core_root core]
dict set loads reg [group_loads [$block findNet reg_clk] reg]
foreach partition $partitions {
    set port [string index [$partition getName] end]
    dict set loads prt$port [group_loads [[$partition findITerm prt_clk] getNet] prt$port]
}

# Describe the bank branches
# Each facing pair of banks gets a branch whose head stands at the top of
# the pair's channel, next to both banks' clock gates, which stand beside
# the clock pins. The branch drives the gates, and its arrival is read at
# the banks' clock pins, so the gates count inside the pair's own delay.
# Its aim is a lead on the registers that drive the pair. At the fast
# corner, where the banks' hold binds, the lead starts from the smallest
# that the banks take and is then set from the pair's own hold slack in
# each round. At the slow corner it is the smallest lead, and the branch
# is judged by the later corner.
proc west_first {first second} {
    return [expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}]
}
set head_master [[ord::get_db] findMaster $::env(CLOCK_HEAD_CELL)]
set bank_offset [dict create slow [expr {-$::env(BANK_LEAD_MIN_PS)}] fast [expr {-$::env(BANK_LEAD_MIN_PS)}]]
foreach checker {u_qp_checker0 u_qp_checker1} {
    set banks {}
    foreach bank [instances_of fakeram_256x64] {
        if {[string match $checker.* [$bank getName]]} {
            lappend banks $bank
        }
    }
    set banks [lsort -command west_first $banks]
    if {[llength $banks] != 8} {
        utl::error FLW 1011 "Expected eight banks in $checker, found [llength $banks]."
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set inputs {}
        set sinks {}
        foreach bank [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set gate [[net_driver [[$bank findITerm clk] getNet]] getInst]
            set iterm [$gate findITerm CLK]
            if {[$iterm getNet] ne "NULL"} {
                utl::error FLW 1013 "[$gate getName]/CLK is still connected, so the tree was built with the bank gates on it."
            }
            lappend inputs $iterm
            lappend sinks [timing_pin [$bank findITerm clk]]
        }
        lassign [pin_centre $inputs] x y
        set load [describe_load ${checker}_pair$pair bank $inputs $sinks \
            $x [expr {$y - 2 * $dbu}] $head_master $zero $bank_offset $scenes]
        dict set load drivers [bank_drivers [lmap bank [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {$bank getName}]]
        set data_pins {}
        foreach bank [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            foreach pin_name {ce_in we_in addr_in* wd_in*} {
                lappend data_pins {*}[get_pins [$bank getName]/$pin_name]
            }
        }
        dict set load data_pins $data_pins
        dict lappend loads core $load
    }
}

# Describe the partition branches
# The head stands just outside the partition's pin. A core or register
# clock pin is judged by the middle of the partition's registers, its pin
# arrival plus the view's middle latency, against the top's registers.
# A port clock pin is the anchor of its root, and its latest register
# sets the aim of the capture registers.
foreach partition $partitions {
    set port [string index [$partition getName] end]
    foreach pin_name {core_clk reg_clk prt_clk} key [list core reg prt$port] {
        set iterm [$partition findITerm $pin_name]
        if {$pin_name ne "prt_clk" && [$iterm getNet] ne "NULL"} {
            utl::error FLW 1015 "[$partition getName]/$pin_name is still connected, so the tree was built with the partitions on it."
        }
        lassign [pin_centre [list $iterm]] x y
        set box [$partition getBBox]
        set y [expr {$y >= [$box yMax] ? $y + $dbu : $y - 2 * $dbu}]
        if {$pin_name eq "prt_clk"} {
            set inside [dict get $latency prt_clk latest]
            set judged {}
        } else {
            set inside [dict get $latency $pin_name middle]
            set judged $scenes
        }
        set load [describe_load [$partition getName]_$pin_name partition [list $iterm] [list [timing_pin $iterm]] \
            $x $y $head_master $inside $zero $judged]
        if {$pin_name eq "prt_clk"} {
            dict set load head_master ""
        }
        dict lappend loads $key $load
    }
}

# Aim the capture registers after the partition's registers
# Each group of capture registers on a port root follows the latest
# register inside the partition by the capture lag at the fast corner.
set capture_offset [dict create slow 0.0 fast $::env(CAPTURE_LAG_PS)]
foreach port {0 1 2 3} {
    set described {}
    foreach load [dict get $loads prt$port] {
        if {[dict get $load kind] eq "group"} {
            dict set load offset $capture_offset
            dict set load judged {fast}
            dict set load kind capture
        }
        lappend described $load
    }
    dict set loads prt$port $described
}
dict for {key list} $loads {
    set kinds {}
    foreach load $list {
        dict incr kinds [dict get $load kind]
    }
    utl::info FLW 1019 "Root $key: [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] loads."
}

# Read a load's error against its aim
# The aim is the root's common arrival plus the load's offset, and the
# error is the mean over the corners that judge the load. A bank pair
# must never come late, so its error is the later of its corners.
proc load_error {load common} {
    set errors {}
    foreach scene [dict get $load judged] {
        set aim [expr {[dict get $common $scene] + [dict get $load offset $scene]}]
        lappend errors [expr {[load_arrival $load $scene] - $aim}]
    }
    if {[dict get $load kind] eq "bank"} {
        return [tcl::mathfunc::max {*}$errors]
    }
    return [average $errors]
}

# Set a bank pair's lead from its hold at the fast corner
# The lead counts from the mean arrival of the registers that drive the
# pair. It grows by what the worst hold slack at the pair's inputs lacks
# of the hold margin plus a reserve, and shrinks by what it has to spare.
# The balance tolerance is kept inside the lead's bounds at both corners,
# so that a branch within its tolerance still leads inside the window.
proc aim_bank {load common} {
    global tolerance
    set worst Inf
    set pins [dict get $load data_pins]
    foreach path_end [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    if {$worst == Inf} {
        utl::error FLW 1027 "No hold check reaches the banks of [dict get $load name]."
    }
    set lowest [expr {$::env(BANK_LEAD_MIN_PS) + $tolerance}]
    set highest [expr {$::env(BANK_LEAD_MAX_PS) - $tolerance}]
    foreach scene {slow fast} {
        dict set drivers $scene [average [late_arrivals [dict get $load drivers] $scene]]
    }
    set lead [expr {[dict get $drivers fast] - [load_arrival $load fast]}]
    set wanted [expr {$lead + $::env(HOLD_SLACK_MARGIN) + $::env(BANK_HOLD_RESERVE_PS) - $worst}]
    set wanted [expr {min($highest, max($lowest, $wanted))}]
    dict set load offset fast [expr {[dict get $drivers fast] - $wanted - [dict get $common fast]}]
    dict set load offset slow [expr {[dict get $drivers slow] - $lowest - [dict get $common slow]}]
    dict set load hold $worst
    return $load
}

# Put pads between a root and its H-tree
# The pads delay every group of the root alike, so that the loads that tap
# the root itself, such as a partition's pin, can lead the groups by as
# much as they need.
proc pad_trunk {key tree_input count} {
    global block pad_master
    set index 0
    set end_net $tree_input
    while {[set next [$block findNet clknet_trunk_${key}_[expr {$index + 1}]]] ne "NULL"} {
        set end_net $next
        incr index
    }
    set tree_head [[$block findInst clkbuf_tree_$key] findITerm A]
    lassign [driver_point $end_net] x y
    for {set pad 0} {$pad < $count} {incr pad} {
        incr index
        set end_net [add_buffer $pad_master clkbuf_trunk_${key}_$index [expr {$x + 3 * $index * [[ord::get_db_block] getDefUnits]}] $y $end_net]
    }
    $tree_head disconnect
    $tree_head connect $end_net
    return $index
}

# Build the upper tree of each root
# The H-tree spans the root's groups at the height of their mean, out of
# the macro row, and a feed of trunk buffers brings the root to its
# middle. Each group taps its nearest leaf, and banks and partitions the
# root for a start.
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set pad_delay 12.0
set macro_top [tcl::mathfunc::max {*}[lmap bank [instances_of fakeram_256x64] {[$bank getBBox] yMax}]]
set roots [dict create core $core_root reg [$block findNet reg_clk]]
foreach partition $partitions {
    dict set roots prt[string index [$partition getName] end] [[$partition findITerm prt_clk] getNet]
}
set tree_inputs [dict create]
set tree_nodes [dict create]
dict for {key root_net} $roots {
    set root_loads [dict get $loads $key]
    set groups [lsearch -all -inline -regexp $root_loads {kind (group|capture)}]
    set leaves {}
    if {[llength $groups]} {
        set xs [lmap load $groups {dict get $load x}]
        set ys [lmap load $groups {dict get $load y}]
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y [expr {round([average $ys])}]
        if {$key eq "core" || $key eq "reg"} {
            set y [expr {max($y, $macro_top + 3 * $dbu)}]
        }
        set span [expr {$x_high - $x_low}]
        set levels [expr {$span > 4 * $repeater_spacing ? 3 : ($span > $repeater_spacing ? 2 : ($span > $repeater_spacing / 4 ? 1 : 0))}]
        lassign [driver_point $root_net] root_x root_y
        set tree_input $root_net
        set distance [expr {abs(($x_low + $x_high) / 2.0 - $root_x) + abs($y - $root_y)}]
        set feeds [expr {int(ceil($distance / $repeater_spacing)) - 1}]
        for {set feed 1} {$feed <= $feeds} {incr feed} {
            set along [expr {double($feed) / ($feeds + 1)}]
            set tree_input [add_buffer $trunk_master clkbuf_feed_${key}_$feed \
                [expr {$root_x + $along * (($x_low + $x_high) / 2.0 - $root_x)}] \
                [expr {$root_y + $along * ($y - $root_y)}] $tree_input]
        }
        dict set tree_inputs $key $tree_input
        set nodes [build_htree $tree_input clkbuf_tree_$key $x_low $x_high $y $levels]
        dict set tree_nodes $key $nodes
        set leaves [lsearch -all -inline -index 3 $nodes 0]
        utl::info FLW 1020 [format "Root %s: H-tree of %d levels over %.1f um at y %.1f um, %d feed buffers." \
            $key $levels [expr {$span / double($dbu)}] [expr {$y / double($dbu)}] $feeds]
    }
    set tapped {}
    foreach load $root_loads {
        set tap $root_net
        if {[dict get $load kind] in {group capture}} {
            set nearest Inf
            foreach leaf $leaves {
                lassign $leaf net x y
                set distance [expr {abs($x - [dict get $load x]) + abs($y - [dict get $load y])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set tap $net
                }
            }
        }
        dict set load tap $tap
        dict set load level 0
        dict set load pads 0
        build_branch $load $tap 0
        lappend tapped $load
    }
    dict set loads $key $tapped
}
settle

# Move the latest groups up the H-tree
# A group that comes later than the median group of its root by more than
# a pad taps the nearest node one level nearer the root instead, up to
# twice, so that the latest group, which sets the common arrival, makes
# the others wait less.
proc group_mean {load} {
    global scenes
    return [average [lmap scene $scenes {load_arrival $load $scene}]]
}
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set moved 0
    dict for {key root_loads} $loads {
        if {![dict exists $tree_nodes $key]} {
            continue
        }
        set groups [lsearch -all -inline -regexp $root_loads {kind group}]
        if {[llength $groups] < 3} {
            continue
        }
        set means [lsort -real [lmap load $groups {group_mean $load}]]
        set median [lindex $means [expr {[llength $means] / 2}]]
        set moved_loads {}
        foreach load $root_loads {
            if {[dict get $load kind] eq "group" && [group_mean $load] - $median > $pad_delay} {
                set level [expr {[dict get $load level] + 1}]
                set nearest Inf
                foreach node [lsearch -all -inline -index 3 [dict get $tree_nodes $key] $level] {
                    lassign $node net x y
                    set distance [expr {abs($x - [dict get $load x]) + abs($y - [dict get $load y])}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set tap $net
                    }
                }
                if {$nearest < Inf} {
                    dict set load tap $tap
                    dict set load level $level
                    build_branch $load $tap 0
                    incr moved
                }
            }
            lappend moved_loads $load
        }
        dict set loads $key $moved_loads
    }
    if {!$moved} {
        break
    }
    utl::info FLW 1028 "Moved $moved late groups one level up their H-trees."
    settle
}

# Work out each root's common arrival
# The groups set it at their latest, and a port root's partition pin sets
# it alone. Where a partition's registers still come after it, trunk pads
# between the root and its H-tree delay the groups, and where the capture
# registers come too early, trunk pads delay them.
proc anchors_of {key root_loads} {
    return [lsearch -all -inline -regexp $root_loads [expr {[string match prt* $key] ? {kind partition} : {kind group}}]]
}
proc common_arrival {key root_loads} {
    global scenes
    set common [dict create]
    foreach scene $scenes {
        dict set common $scene [tcl::mathfunc::max {*}[lmap load [anchors_of $key $root_loads] {load_arrival $load $scene}]]
    }
    return $common
}
set commons [dict create]
set trunk_pads [dict create]
dict for {key root_loads} $loads {
    if {![llength [anchors_of $key $root_loads]]} {
        utl::error FLW 1023 "Root $key has no load to set its common arrival."
    }
    dict set commons $key [common_arrival $key $root_loads]
    dict set trunk_pads $key 0
}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set added 0
    dict for {key tree_input} $tree_inputs {
        set root_loads [dict get $loads $key]
        set common [dict get $commons $key]
        set need [expr {[string match prt* $key] ? Inf : 0.0}]
        foreach load $root_loads {
            if {[dict get $load kind] eq "partition" && ![string match prt* $key]} {
                set need [expr {max($need, [load_error $load $common])}]
            }
            if {[dict get $load kind] eq "capture"} {
                set need [expr {min($need, -[load_error $load $common])}]
            }
        }
        if {$need == Inf} {
            continue
        }
        set count [expr {int([string match prt* $key] ? floor($need / $pad_delay) : ceil(($need - $tolerance) / $pad_delay))}]
        if {$count > 0} {
            dict set trunk_pads $key [pad_trunk $key $tree_input $count]
            incr added
        }
    }
    if {!$added} {
        break
    }
    settle
    dict for {key root_loads} $loads {
        dict set commons $key [common_arrival $key $root_loads]
    }
}
dict for {key common} $commons {
    utl::info FLW 1018 [format "Root %s: %d trunk pads, common arrival SS %.1f ps, FF %.1f ps." \
        $key [dict get $trunk_pads $key] [dict get $common slow] [dict get $common fast]]
}

# Measure each bank pair's own delay behind its head
# The clock gates lie between the head and the clock pins, so their delay
# enters the first guess of each pair's tap and pads, as a partition's
# latency inside its view does.
dict for {key root_loads} $loads {
    set measured {}
    foreach load $root_loads {
        if {[dict get $load kind] eq "bank"} {
            set gate_pins [lmap iterm [dict get $load inputs] {timing_pin $iterm}]
            foreach scene $scenes {
                set gate_arrival [average [lmap pin $gate_pins {clock_arrival $pin $scene max}]]
                dict set load own $scene [expr {[load_arrival $load $scene] - $gate_arrival}]
            }
            utl::info FLW 1065 [format "Bank pair %s: clock gates take %.1f ps at SS and %.1f ps at FF." \
                [dict get $load name] [dict get $load own slow] [dict get $load own fast]]
        }
        lappend measured $load
    }
    dict set loads $key $measured
}

# Pad every load to its aim
# In the first round a bank or partition chooses its tap and pads
# together from a guess: the tap's arrival, 12 ps for each buffer of the
# branch and 0.06 ps for each um of wire, and its own delay inside. A bank
# may tap any net of the upper tree, a partition only the root, the feed
# and the trunk pads, ahead of the H-tree. One that comes late without
# pads chooses again, its guess corrected by its last error. Otherwise a
# load keeps its tap and takes or gives pads by its error, from the third
# round on one at a time. A load whose error changes sign keeps the better
# of its last two builds and is settled. Every load is measured again in
# each round, since the legalization of one branch can move another's
# arrival, and the loads of all roots are built together, for up to eight
# rounds.
set candidates [dict create]
dict for {key root_net} $roots {
    set nets [list $root_net]
    foreach net [$block getNets] {
        if {[regexp "^clknet_(feed|tree|trunk)_${key}(_|\$)" [$net getName]]} {
            lappend nets $net
        }
    }
    dict set candidates $key $nets
}
for {set round 1} {$round <= 8} {incr round} {
    set open 0
    dict for {key root_loads} $loads {
        set common [dict get $commons $key]
        set tap_arrivals [dict create]
        foreach net [dict get $candidates $key] {
            dict set tap_arrivals [$net getName] [tap_arrival $net]
        }
        set measured {}
        foreach load $root_loads {
            if {![llength [dict get $load judged]] || [dict get $load done]} {
                lappend measured $load
                continue
            }
            if {[dict get $load kind] eq "bank"} {
                set load [aim_bank $load $common]
            }
            set error [load_error $load $common]
            set choose [expr {[dict get $load kind] in {bank partition} && ($round == 1 || [dict get $load pads] == 0 && $error > $tolerance)}]
            if {abs($error) <= $tolerance && !$choose} {
                lappend measured $load
                continue
            }

            # Settle between two pad counts whose errors straddle the aim
            if {!$choose && [dict exists $load last] && $error * [lindex [dict get $load last] 1] < 0} {
                lassign [dict get $load last] last_pads last_error last_tap
                if {abs($last_pads - [dict get $load pads]) <= 1 && $last_tap eq [dict get $load tap]} {
                    if {abs($last_error) < abs($error)} {
                        dict set load pads $last_pads
                        build_branch $load $last_tap $last_pads
                        incr open
                    }
                    dict set load done 1
                    lappend measured $load
                    continue
                }
            }
            dict set load last [list [dict get $load pads] $error [dict get $load tap]]
            if {$choose} {
                if {[dict exists $load residual]} {
                    dict set load correction [expr {[dict get $load correction] + $error - [dict get $load residual]}]
                }
                set best_score Inf
                foreach net [dict get $candidates $key] {
                    if {[dict get $load kind] eq "partition" && [string match clknet_tree_* [$net getName]]} {
                        continue
                    }
                    lassign [driver_point $net] x y
                    set distance [expr {(abs($x - [dict get $load x]) + abs($y - [dict get $load y])) / double($dbu)}]
                    set buffers [expr {max(1, int(ceil($distance * $dbu / $repeater_spacing))) + 1}]
                    set shortfall 0.0
                    foreach scene [dict get $load judged] {
                        set guess [expr {[dict get $tap_arrivals [$net getName] $scene] + $pad_delay * $buffers + 0.06 * $distance \
                            + [dict get $load inside $scene] + [dict get $load own $scene] + [dict get $load correction]}]
                        set aim [expr {[dict get $common $scene] + [dict get $load offset $scene]}]
                        set shortfall [expr {$shortfall + ($aim - $guess) / [llength [dict get $load judged]]}]
                    }
                    set pads [expr {max(0, min(16, int(round($shortfall / $pad_delay))))}]
                    set score [expr {abs($shortfall - $pads * $pad_delay) + 0.05 * $distance}]
                    if {$score < $best_score} {
                        set best_score $score
                        set choice [list $net $pads [expr {$pads * $pad_delay - $shortfall}]]
                    }
                }
                lassign $choice tap pads residual
                dict set load residual $residual
            } else {
                set tap [dict get $load tap]
                set step [expr {-int(round($error / $pad_delay))}]
                if {$round > 2} {
                    set step [expr {$error < 0 ? 1 : -1}]
                }
                if {!$step} {
                    set step [expr {$error < 0 ? 1 : -1}]
                }
                set pads [expr {max(0, min(16, [dict get $load pads] + $step))}]
            }
            if {$pads != [dict get $load pads] || $tap ne [dict get $load tap]} {
                utl::info FLW 1016 [format "Round %d, %s %s: error %+.1f ps, %d pads from %s." \
                    $round $key [dict get $load name] $error $pads [$tap getName]]
                dict set load pads $pads
                dict set load tap $tap
                build_branch $load $tap $pads
                incr open
            } elseif {!$choose} {
                utl::warn FLW 1024 [format "Round %d, %s %s: error %+.1f ps with %d pads, no pad count left to try." \
                    $round $key [dict get $load name] $error $pads]
                dict set load done 1
            }
            lappend measured $load
        }
        dict set loads $key $measured
    }
    if {!$open} {
        break
    }
    settle
}
set balanced [dict create]
dict for {key root_loads} $loads {
    dict set balanced $key [list [dict get $commons $key] $root_loads]
}

# Join the chain-end clock muxes to the leaves next to their flops
# Input A1 takes the reg_clk leaf and input B1 the core_clk leaf of the
# nearest register of each root, so that the chain's last flop is clocked
# with the reg registers in func and with the core registers in shift.
# A leaf behind a register-group clock gate does not serve: its clock runs
# only while the gate's enable is high, so the flop would not take every
# edge of its root. In run W9, chain 5's mux took a leaf behind
# clock gate 31, and the sign-off command's equivalence check found the
# chain end's clock changed (u_top_regs.core_wdata[24]), while the
# hand-off load test found scan_out[5] untimed in shift.
proc behind_clock_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    utl::error FLW 1031 "The clock net above [$net getName] is deeper than 64 cells."
}
proc nearest_leaf {point root_loads} {
    lassign $point x y
    set nearest Inf
    set leaf ""
    foreach load $root_loads {
        if {[dict get $load kind] ne "group"} {
            continue
        }
        foreach pin [dict get $load sinks] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[behind_clock_gate [$iterm getNet]]} {
                continue
            }
            lassign [pin_centre [list $iterm]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set leaf [$iterm getNet]
            }
        }
    }
    return $leaf
}
set joined 0
foreach inst [$block getInsts] {
    if {![string match scan_end_clock_* [$inst getName]]} {
        continue
    }
    set point [pin_centre [list [$inst findITerm Y]]]
    foreach pin_name {A1 B1} key {reg core} {
        set leaf [nearest_leaf $point [lindex [dict get $balanced $key] 1]]
        if {$leaf eq ""} {
            utl::error FLW 1025 "No $key register lies near [$inst getName]."
        }
        [$inst findITerm $pin_name] disconnect
        [$inst findITerm $pin_name] connect $leaf
    }
    incr joined
}
utl::info FLW 1026 "Joined $joined chain-end clock muxes to the leaves of the reg and core trees."

# Buffer the shift clock to the clock muxes
source $::env(PROJECT_ROOT)/flow/rltc_top/shift_clock_cts.tcl
detailed_placement
global_connect

# Report each load at each corner
dict for {key entry} $balanced {
    lassign $entry common root_loads
    foreach load $root_loads {
        set line [format "%s %s %s, %d pads" $key [dict get $load kind] [dict get $load name] [dict get $load pads]]
        foreach scene $scenes {
            append line [format ", %s %.1f ps (aim %.1f)" $scene [load_arrival $load $scene] \
                [expr {[dict get $common $scene] + [dict get $load offset $scene]}]]
        }
        if {[dict exists $load hold]} {
            append line [format ", hold at FF %.1f ps before repair" [dict get $load hold]]
        }
        utl::info FLW 1017 "Branch $line."
    }
}

# Repair on the built tree
source $::env(PROJECT_ROOT)/flow/rltc_top/repair_cts.tcl
