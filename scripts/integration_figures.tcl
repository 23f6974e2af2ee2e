# Figures of doc/integration.rst from one build, table by table
# tclsh scripts/integration_figures.tcl BUILD SOURCES RECORDS..., as
# integration_figures.sh runs it. A figure that cannot be found gives a
# 'FIGURES FAIL:' line in place of its section, and the exit status is 1.

if {[catch {package require json}]} {
    puts "FIGURES FAIL: the Tcl package json (tcllib) is not installed"
    exit 1
}

lassign $argv build sources_path
set record_paths [lrange $argv 2 end]
set failures 0

# inputs

proc fail {text} {
    error $text {} FIGURES
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set records {}
foreach path $record_paths {
    if {[catch {read_text $path} text]} {
        puts "FIGURES FAIL: $text"
        exit 1
    }
    foreach line [split $text \n] {
        if {[string match "FIG *" $line]} {
            lappend records [lrange $line 1 end]
        }
    }
}

# Every record whose leading fields are the given ones, without them
proc find {args} {
    set found {}
    set count [llength $args]
    foreach record $::records {
        if {[lrange $record 0 [expr {$count - 1}]] eq $args} {
            lappend found [lrange $record $count end]
        }
    }
    return $found
}

proc one {args} {
    set found [find {*}$args]
    if {[llength $found] != 1} {
        fail "[llength $found] records of '$args', expected one"
    }
    return [lindex $found 0]
}

# A number as the document writes it, with thousands separated
proc number {value decimals} {
    set text [format "%.${decimals}f" $value]
    if {$text in {-0 -0.0 -0.00 -0.000}} {
        set text [string range $text 1 end]
    }
    regexp {^(-?)(\d+)(.*)$} $text -> sign whole rest
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $sign$whole$rest
}

proc span {values decimals} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {[number $low $decimals] eq [number $high $decimals]} {
        return [number $low $decimals]
    }
    return "[number $low $decimals] to [number $high $decimals]"
}

# Port names of 'name', 'name[high:low]' or a list of them
proc expand {members} {
    set names {}
    foreach member $members {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $member -> base high low]} {
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $member
        }
    }
    return $names
}

# The reverse, for printing
proc compress {names} {
    set buses [dict create]
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set parts {}
    dict for {base bits} $buses {
        if {![llength $bits]} {
            lappend parts $base
            continue
        }
        set bits [lsort -integer $bits]
        set low [lindex $bits 0]
        set high [lindex $bits end]
        if {$high - $low + 1 == [llength $bits]} {
            lappend parts [expr {$high == $low ? "$base\[$low\]" : "$base\[$high:$low\]"}]
        } else {
            foreach bit $bits {
                lappend parts "$base\[$bit\]"
            }
        }
    }
    return [join $parts ", "]
}

proc sram_label {name} {
    if {[regexp {u_capture_sram(\d)} $name -> index]} {
        return CAP$index
    }
    if {[regexp {u_log_sram(\d)} $name -> index]} {
        return LOG$index
    }
    return $name
}

proc table {header rows} {
    set widths {}
    foreach row [linsert $rows 0 $header] {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        set line ""
        set column 0
        foreach cell $row {
            append line [format "%-*s  " [lindex $widths $column] $cell]
            incr column
        }
        lappend lines [string trimright $line]
    }
    return $lines
}

# Each section returns its lines, or fails as a whole
set sections {}
proc section {title body} {
    lappend ::sections $title $body
}

# sign-off report
set report_path $build/signoff/ldv_top/report.json
proc report {} {
    if {![info exists ::report] && [catch {json::json2dict [read_text $::report_path]} ::report]} {
        set message $::report
        unset ::report
        fail "cannot read $::report_path ($message)"
    }
    return $::report
}

proc report_figure {name} {
    if {![dict exists [report] figures $name]} {
        fail "$::report_path has no figure $name"
    }
    return [dict get [report] figures $name]
}

proc report_item {check name} {
    if {[dict exists [report] checks $check items]} {
        foreach item [dict get [report] checks $check items] {
            if {[dict get $item name] eq $name} {
                return [dict get $item text]
            }
        }
    }
    fail "$::report_path has no item $name in check $check"
}

# Liberty views
# Each view is read as write_timing_model lays it out: one statement or
# group opening a line. Tables are kept by pin, arc kind and table name.
proc read_view {corner} {
    set path $::build/views/ldv_top_$corner.lib
    set groups {}
    set pin ""
    set kind ""
    set view [dict create]
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> group argument]} {
            lappend groups $group
            switch -- $group {
                pin {
                    set pin [string trim $argument \"]
                    dict set view pins $pin {}
                }
                timing {
                    set related ""
                    set kind ""
                }
                default {
                    set table $group
                    set index {}
                }
            }
        } elseif {$line eq "\}"} {
            switch -- [lindex $groups end] {
                pin {
                    set pin ""
                }
                timing {
                    set kind ""
                }
            }
            set groups [lrange $groups 0 end-1]
        } elseif {$pin ne "" && [regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} {
            switch -- $attribute {
                direction - capacitance - clock {
                    if {[lindex $groups end] eq "pin"} {
                        dict set view pins $pin $attribute $value
                    }
                }
                related_pin {
                    set related $value
                }
                timing_type {
                    set kind $value
                }
            }
        } elseif {$pin ne "" && [regexp {^index_1\("([^"]*)"\);$} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {$pin ne "" && [regexp {^values\("([^"]*)"\);$} $line -> values]} {
            if {$kind eq ""} {
                fail "$path: a table of $pin has no timing_type"
            }
            dict set view arcs $pin $kind $table [list $related $index [split [string map {" " ""} $values] ,]]
        }
    }
    if {![dict exists $view pins]} {
        fail "$path has no pin"
    }
    return $view
}

set views [dict create]
proc view {corner} {
    if {![dict exists $::views $corner]} {
        dict set ::views $corner [read_view $corner]
    }
    return [dict get $::views $corner]
}

proc arc_table {corner pin kind table} {
    set view [view $corner]
    if {![dict exists $view arcs $pin $kind $table]} {
        fail "ldv_top_$corner.lib has no $kind $table of $pin"
    }
    return [dict get $view arcs $pin $kind $table]
}

# A table at one load, linear between its points
proc at_load {entry load} {
    lassign $entry related index values
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        fail "a clock-to-output table has [llength $index] loads and [llength $values] values"
    }
    for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $load} {incr point} {}
    set load_low [lindex $index [expr {$point - 1}]]
    set load_high [lindex $index $point]
    set value_low [lindex $values [expr {$point - 1}]]
    set value_high [lindex $values $point]
    return [expr {$value_low + ($value_high - $value_low) * ($load - $load_low) / ($load_high - $load_low)}]
}

set corners {slow typ fast}
set clocks {clk_core clk_reg}

# header

section "Build" {
    set lines [list "build     $::build" "database  $::build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.odb"]
    set passed 0
    set other {}
    dict for {check result} [dict get [report] checks] {
        if {[dict get $result status] eq "pass"} {
            incr passed
        } else {
            lappend other "$check [dict get $result status]"
        }
    }
    lappend lines "sign-off  [dict get [report] verdict], $passed passed[expr {[llength $other] ? "; [join $other {, }]" : ""}]"

    # The sign-off report must come from the same database, views and mode
    # constraints as the figures below.
    if {![llength [find sha256]]} {
        fail "no input was hashed"
    }
    foreach {file hash} [concat {*}[find sha256]] {
        if {![dict exists [report] inputs $file]} {
            fail "$::report_path does not list $file among its inputs"
        }
        if {[dict get [report] inputs $file] ne $hash} {
            fail "$file differs from the one that the sign-off run read"
        }
    }
    lappend lines "the sign-off run read these same files: [join [dict keys [concat {*}[find sha256]]] {, }]"
    if {![dict exists [report] checks rebuilt status]} {
        fail "$::report_path has no rebuilt check"
    }
    lappend lines "committed views against the built ones (rebuilt check): [dict get [report] checks rebuilt status]"
    lassign [one die] width height
    lappend lines "outline   [number $width 0] x [number $height 0] um"
    return $lines
}

# pins

set pin_rows {
    {adc_data[7:0]}
    len_dir
    {vel_word[31:0]}
    vel_valid
    len_pulse
    {reg_wdata[31:16]}
    reg_ack
    reg_write
    reg_req
    {reg_addr[11:0] reg_rdata[31:0] reg_wdata[15:0]}
    {scan_in[7:0] scan_out[7:0]}
    clk_core
    scan_en
    clk_reg
    rst_reg_n
    rst_core_n
}

proc pins {} {
    set pins [dict create]
    foreach entry [find pin] {
        lassign $entry name edge layer position across depth
        dict set pins $name [dict create edge $edge layer $layer position $position across $across depth $depth]
    }
    if {![dict size $pins]} {
        fail "no signal pin was read from the database"
    }
    return $pins
}

# Positions in runs on the smallest spacing
proc runs {positions} {
    set sorted [lsort -real $positions]
    set gaps {}
    for {set at 1} {$at < [llength $sorted]} {incr at} {
        lappend gaps [expr {[lindex $sorted $at] - [lindex $sorted $at-1]}]
    }
    set pitch [tcl::mathfunc::min {*}$gaps]
    set parts {}
    set first [lindex $sorted 0]
    set last $first
    foreach position [concat [lrange $sorted 1 end] Inf] {
        if {$position - $last > $pitch + 0.005} {
            lappend parts [span [list $first $last] 2]
            set first $position
        }
        set last $position
    }
    return [list $pitch $parts]
}

section "Pins" {
    set pins [pins]
    set rows {}
    set listed {}
    foreach members $::pin_rows {
        set names [expand $members]
        set edges {}
        set layers {}
        set positions {}
        foreach name $names {
            if {![dict exists $pins $name]} {
                fail "the database has no pin $name"
            }
            lappend listed $name
            set pin [dict get $pins $name]
            if {[dict get $pin edge] ni $edges} {
                lappend edges [dict get $pin edge]
            }
            if {[dict get $pin layer] ni $layers} {
                lappend layers [dict get $pin layer]
            }
            lappend positions [dict get $pin position]
        }
        if {[llength $names] == 1} {
            set where [number [lindex $positions 0] 2]
        } else {
            lassign [runs $positions] pitch parts
            set increasing 1
            set decreasing 1
            for {set at 1} {$at < [llength $positions]} {incr at} {
                set step [expr {[lindex $positions $at] - [lindex $positions $at-1]}]
                set increasing [expr {$increasing && $step > 0}]
                set decreasing [expr {$decreasing && $step < 0}]
            }
            set low [tcl::mathfunc::min {*}$positions]
            set high [tcl::mathfunc::max {*}$positions]
            if {[llength $members] == 1 && ($increasing || $decreasing)} {
                regexp {\[(\d+)\]} [lindex $names [lsearch -exact $positions $low]] -> low_bit
                regexp {\[(\d+)\]} [lindex $names [lsearch -exact $positions $high]] -> high_bit
                set where "[number $low 2] (bit $low_bit) to [number $high 2] (bit $high_bit)"
            } else {
                set where "[number $low 2] to [number $high 2], not in bit order"
            }
            if {[llength $parts] > 1} {
                append where ", in runs [join $parts {, }]"
            }
            append where ", [number $pitch 2] pitch"
        }
        lappend rows [list [join $edges /] [compress $names] [join $layers /] $where]
    }
    set other {}
    dict for {name pin} $pins {
        if {$name ni $listed} {
            lappend other $name
        }
    }
    if {[llength $other]} {
        lappend rows [list - "not in the table: [compress $other]" - -]
    }
    set lines [table {edge ports layer {position (um)}} $rows]

    # pin shapes
    set shapes [dict create]
    dict for {name pin} $pins {
        dict lappend shapes "[number [dict get $pin across] 2] um wide, [number [dict get $pin depth] 2] um deep" $name
    }
    dict for {shape names} $shapes {
        lappend lines "[llength $names] of [dict size $pins] signal pins are $shape"
    }

    # gaps between the SRAM rows
    lassign [one die] width height
    foreach edge {north south} {
        set positions {}
        dict for {name pin} $pins {
            if {[dict get $pin edge] eq $edge} {
                lappend positions [dict get $pin position]
            }
        }
        if {![llength $positions]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$positions]
        set high [tcl::mathfunc::max {*}$positions]
        set west ""
        set east ""
        foreach macro [find macro] {
            lassign $macro name x0 y0 x1 y1
            if {($edge eq "north") != ($y0 + $y1 > $height)} {
                continue
            }
            if {$x1 <= $low && ($west eq "" || $x1 > [lindex $west 1])} {
                set west [list [sram_label $name] $x1]
            }
            if {$x0 >= $high && ($east eq "" || $x0 < [lindex $east 1])} {
                set east [list [sram_label $name] $x0]
            }
        }
        set text "$edge pins [number $low 2] to [number $high 2]"
        if {$west ne "" && $east ne ""} {
            append text ", in the gap between [lindex $west 0] (to [number [lindex $west 1] 2]) and [lindex $east 0] (from [number [lindex $east 1] 2])"
        }
        lappend lines $text
    }
    return $lines
}

# power

proc straps {} {
    lassign [one die] width height
    set full [dict create VDD {} VSS {}]
    set short {}
    set widths {}
    foreach strap [find strap] {
        lassign $strap net centre across bottom top
        if {$across ni $widths} {
            lappend widths $across
        }
        if {$bottom <= 0.0 && $top >= $height} {
            dict lappend full $net $centre
        } else {
            lappend short [list $net $centre $bottom $top]
        }
    }
    return [list $full $short $widths]
}

# Feed points by net, as [["TopMetal1", x, y], ...] per net
proc feed_points {text} {
    set points [dict create]
    foreach line [split $text \n] {
        if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list]} {
            set found {}
            foreach {all x y} [regexp -all -inline {\[\s*"TopMetal1"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
                lappend found [list $x $y]
            }
            dict set points $net $found
        }
    }
    return $points
}

section "Power" {
    lassign [straps] full short widths
    set rows {}
    foreach net {VSS VDD} {
        set centres [lsort -real [dict get $full $net]]
        if {[llength $centres] < 3} {
            fail "$net has [llength $centres] full-height TopMetal1 straps"
        }
        lappend rows [list $net [llength $centres] "[number [lindex $centres 0] 2], [number [lindex $centres 1] 2], ... [number [lindex $centres end] 2]"]
    }
    set lines [table {net straps {strap centres (um from west)}} $rows]

    # alternation and pitch
    set order {}
    foreach net {VDD VSS} {
        foreach centre [dict get $full $net] {
            lappend order [list $centre $net]
        }
    }
    set order [lsort -real -index 0 $order]
    set alternate 1
    set gaps {}
    for {set at 1} {$at < [llength $order]} {incr at} {
        set alternate [expr {$alternate && [lindex $order $at 1] ne [lindex $order $at-1 1]}]
        lappend gaps [expr {[lindex $order $at 0] - [lindex $order $at-1 0]}]
    }
    lappend lines "straps [join [lmap across $widths {number $across 2}] {, }] um wide;\
        from the west edge [expr {$alternate ? "they alternate" : "they do not alternate"}], first [lindex $order 0 1],\
        spaced [span $gaps 2] um"
    foreach net {VSS VDD} {
        set centres [lsort -real [dict get $full $net]]
        set repeats {}
        for {set at 1} {$at < [llength $centres]} {incr at} {
            lappend repeats [expr {[lindex $centres $at] - [lindex $centres $at-1]}]
        }
        lappend lines "$net repeats every [span $repeats 2] um"
    }

    # short straps and the SRAMs beside them
    foreach strap $short {
        lassign $strap net centre bottom top
        set west ""
        set east ""
        foreach macro [find macro] {
            lassign $macro name x0 y0 x1 y1
            if {$y1 < $bottom || $y0 > $top} {
                continue
            }
            if {$x1 <= $centre && ($west eq "" || $x1 > [lindex $west 1])} {
                set west [list [sram_label $name] $x1]
            }
            if {$x0 >= $centre && ($east eq "" || $x0 < [lindex $east 1])} {
                set east [list [sram_label $name] $x0]
            }
        }
        set text "short $net strap at [number $centre 2], [number $bottom 2] to [number $top 2] um from the south edge"
        if {$west ne "" && $east ne ""} {
            append text ", between [lindex $west 0] and [lindex $east 0]"
        }
        lappend lines $text
    }
    if {![llength $short]} {
        lappend lines "no short strap"
    }

    # feed points of sign-off
    # They must be the ones that the sign-off run's drop analysis read.
    set points [feed_points [read_text $::sources_path]]
    set counts {}
    foreach net {VDD VSS} {
        if {![dict exists $points $net] || ![llength [dict get $points $net]]} {
            fail "$::sources_path has no feed point of $net"
        }
        set feed [dict get $points $net]
        set used ""
        if {[dict exists [report] checks ir notes]} {
            regexp "$net at the (\\d+) points" [join [dict get [report] checks ir notes]] -> used
        }
        if {$used eq ""} {
            fail "$::report_path gives no count of the feed points of $net"
        }
        if {$used != [llength $feed]} {
            fail "$::sources_path has [llength $feed] feed points of $net, the sign-off drop run $used"
        }
        set on_short 0
        foreach point $feed {
            lassign $point x y
            foreach strap $short {
                lassign $strap strap_net centre bottom top
                if {$strap_net eq $net && abs($x - $centre) < 0.005 && $y >= $bottom && $y <= $top} {
                    incr on_short
                }
            }
        }
        lappend counts "[number [llength $feed] 0] on $net ($on_short on a short strap)"
    }
    lappend lines "feed points: [join $counts {, }]"

    # static drop of sign-off
    set rows {}
    foreach net {VDD VSS} {
        set text [report_item ir drop/$net]
        if {![regexp {^([0-9.eE+-]+) % \(at most ([0-9.]+)\)} $text -> percent limit]} {
            fail "cannot read the drop of $net in '$text'"
        }
        set log [read_text $::build/signoff/ldv_top/ir/$net.log]
        if {![regexp -line {^Average IR drop\s*:\s*([0-9.eE+-]+) V} $log -> average]} {
            fail "$::build/signoff/ldv_top/ir/$net.log gives no average drop"
        }
        if {![regexp -line {^Supply voltage\s*:\s*([0-9.eE+-]+) V} [read_text $::build/signoff/ldv_top/ir/VDD.log] -> supply]} {
            fail "$::build/signoff/ldv_top/ir/VDD.log gives no supply voltage"
        }
        set worst [expr {$percent / 100.0 * $supply * 1000.0}]
        lappend rows [list $net "[number $worst 2] mV ([number $percent 2]%)" "[number [expr {$average * 1000.0}] 2] mV" "[number $limit 0]%"]
    }
    lappend lines {*}[table {rail {worst drop} {average drop} limit} $rows]
    lappend lines "static, at [number $supply 1] V, with [number [report_figure power_mw] 1] mW ([report_item power total])"
    return $lines
}

# clocks

proc model_edge {corner clock kind table} {
    set values [lindex [arc_table $corner $clock $kind $table] 2]
    if {[llength $values] != 1} {
        fail "the $kind $table of $clock at the $corner corner is not a single value"
    }
    return [lindex $values 0]
}

proc registers {key corner clock} {
    lassign [one $key $corner $clock] count low mean high
    return [list $count $low $mean $high]
}

section "Clock insertion (ns)" {
    set rows {}
    set fall_rise {}
    foreach corner $::corners {
        foreach clock $::clocks {
            set model_min [model_edge $corner $clock min_clock_tree_path cell_rise]
            set model_max [model_edge $corner $clock max_clock_tree_path cell_rise]
            foreach kind {min_clock_tree_path max_clock_tree_path} {
                lappend fall_rise [expr {abs([model_edge $corner $clock $kind cell_fall] - [model_edge $corner $clock $kind cell_rise])}]
            }
            lassign [registers register $corner $clock] count low mean high
            lappend rows [list $corner $clock [number $model_min 2] [number $model_max 2] \
                [number $low 2] [number $mean 2] [number $high 2] [number [expr {$high - $low}] 2]]

            # The helper's own mean must be the one computed here.
            set helper [lindex [one mean_clock_arrival $corner $clock] 0]
            if {abs($helper - $mean) > 1e-6} {
                fail "mean_clock_arrival gives $helper ns for $clock at the $corner corner, the registers $mean ns"
            }
        }
    }
    set lines [table {corner clock {model min} {model max} {register min} {register mean} {register max} skew} $rows]
    lappend lines "model falling edge differs from the rising edge by at most [number [tcl::mathfunc::max {*}$fall_rise] 2] ns"

    # register count, the same at every corner
    set counts {}
    foreach clock $::clocks {
        set found {}
        foreach corner $::corners {
            lappend found [lindex [registers register $corner $clock] 0]
        }
        if {[llength [lsort -unique $found]] != 1} {
            fail "$clock reaches [join $found {, }] registers at the corners $::corners"
        }
        lappend counts "[number [lindex $found 0] 0] $clock"
    }
    lappend lines "registers: [join $counts {, }]"

    # SRAM clock pins
    foreach corner $::corners {
        lassign [registers register $corner clk_core] count low mean high
        set leads {}
        set details {}
        foreach entry [find sram $corner] {
            lassign $entry name arrival
            lappend leads [expr {$mean - $arrival}]
            lappend details "[sram_label $name] [number [expr {$mean - $arrival}] 3]"
        }
        lappend lines "SRAM clock pins ahead of the clk_core register mean, $corner: [span $leads 2] ns ([join $details {, }])"
    }
    foreach corner $::corners {
        set earliest ""
        foreach entry [find sram_ideal $corner] {
            lassign $entry name arrival
            if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
                set earliest [list $name $arrival]
            }
        }
        if {$earliest eq ""} {
            fail "no SRAM arrival with an ideal edge at the $corner corner"
        }
        lappend lines "model minimum, $corner: [number [model_edge $corner clk_core min_clock_tree_path cell_rise] 3] ns;\
            earliest clk_core pin with an ideal edge, no derate: [sram_label [lindex $earliest 0]] A_CLK [number [lindex $earliest 1] 3] ns"
    }

    # clock pin load and the SDC's driving cell
    set loads {}
    foreach clock $::clocks {
        set view [view slow]
        if {![dict exists $view pins $clock capacitance]} {
            fail "ldv_top_slow.lib gives no capacitance of $clock"
        }
        lappend loads "[number [expr {[dict get $view pins $clock capacitance] * 1000.0}] 0] fF $clock"
    }
    lappend lines "clock pin load in the slow model: [join $loads {, }]"
    set cells [lsort -unique [concat {*}[find driving_cell]]]
    if {[llength $cells] != 1} {
        fail "the SDC's driving cell is '$cells', not one cell"
    }

    # The register mean with the driving cell against the one with an ideal
    # edge, both with the SDC's derates, per clock.
    foreach corner $::corners {
        set shifts {}
        set each {}
        set own {}
        foreach clock $::clocks {
            set shift [expr {[lindex [registers register $corner $clock] 2] - [lindex [registers ideal $corner $clock] 2]}]
            lappend shifts $shift
            lappend each "$clock [number $shift 2]"
            lappend own {*}[one register_shift $corner $clock]
        }
        lappend lines "register mean later with [lindex $cells 0] than with an ideal edge, $corner: [span $shifts 2] ns\
            ([join $each {, }]); each register on its own [span $own 2] ns"
    }

    # With an ideal edge and no derate, against the model maximum
    foreach corner $::corners {
        set parts {}
        foreach clock $::clocks {
            set latest [lindex [registers ideal_plain $corner $clock] 3]
            set model [model_edge $corner $clock max_clock_tree_path cell_rise]
            lappend parts "$clock latest [number $latest 3], model max [number $model 3]"
        }
        lappend lines "ideal edge, no derate, $corner: [join $parts {; }] ns"
    }
    return $lines
}

section "Port timing" {
    set parts {}
    set reported {}
    foreach clock $::clocks {
        set mean [lindex [registers register slow $clock] 2]
        lappend parts "[number $mean 2] ns $clock"
        lappend reported "[number [report_figure clock_arrival_${clock}_func_slow_1p08V_125C_ns] 3] ns $clock"
    }
    return [list "mean clock arrival at the slow corner: [join $parts {, }]" \
        "(the sign-off run's own figure: [join $reported {, }])"]
}

# Liberty arcs

set arc_rows {
    {{adc_data[7:0]} setup}
    {{adc_data[7:0]} hold}
    {{reg_req reg_write reg_addr[11:0] reg_wdata[15:0]} setup}
    {{reg_req reg_write reg_addr[11:0] reg_wdata[15:0]} hold}
    {rst_core_n setup}
    {rst_reg_n setup}
    {{vel_word[31:0]} output}
    {vel_valid output}
    {{len_pulse len_dir} output}
    {reg_ack output}
    {{reg_rdata[31:0]} output}
}

set output_load 0.010

section "Liberty arcs (ns, outputs at 10 fF)" {
    set rows {}
    foreach row $::arc_rows {
        lassign $row members arc
        set names [expand $members]
        set kind [dict get {setup setup_rising hold hold_rising output rising_edge} $arc]
        set tables [expr {$arc eq "output" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
        set related {}
        set cells {}
        foreach corner $::corners {
            set values {}
            foreach name $names {
                foreach table $tables {
                    set entry [arc_table $corner $name $kind $table]
                    if {[lindex $entry 0] ni $related} {
                        lappend related [lindex $entry 0]
                    }
                    lappend values [expr {$arc eq "output" ? [at_load $entry $::output_load] : [lindex $entry 2 0]}]
                }
            }
            if {$arc eq "output"} {
                lappend cells [span $values 2]
            } else {
                lappend cells [number [tcl::mathfunc::max {*}$values] 2]
            }
        }
        lappend rows [list [compress $names] [join $related /] [expr {$arc eq "output" ? "clock to output" : $arc}] {*}$cells]
    }
    set lines [table {ports clock arc slow typ fast} $rows]

    # input pin load and the ports without an arc
    set view [view slow]
    set largest ""
    set bare {}
    dict for {name pin} [dict get $view pins] {
        if {![dict exists $pin direction]} {
            continue
        }
        if {![dict exists $view arcs $name]} {
            lappend bare $name
        }
        if {[dict get $pin direction] ne "input" || [dict exists $pin clock] || ![dict exists $pin capacitance]} {
            continue
        }
        set load [dict get $pin capacitance]
        if {$largest eq "" || $load > [lindex $largest 1]} {
            set largest [list $name $load]
        }
    }
    if {$largest eq ""} {
        fail "ldv_top_slow.lib gives no input capacitance"
    }
    lappend lines "largest data input pin load in the slow model: [number [expr {[lindex $largest 1] * 1000.0}] 0] fF ([lindex $largest 0])"
    foreach corner $::corners {
        set kinds [dict create]
        dict for {name arcs} [dict get [view $corner] arcs] {
            foreach kind [dict keys $arcs] {
                dict lappend kinds $kind $name
            }
        }
        foreach kind {setup_rising hold_rising} {
            if {[dict exists $kinds $kind]} {
                lappend lines "$corner model, ports with $kind: [compress [dict get $kinds $kind]]"
            }
        }
    }
    lappend lines "ports without an arc in the slow model: [expr {[llength $bare] ? [compress $bare] : "none"}]"
    return $lines
}

# scan

section "Scan" {
    set pins [pins]
    set rows {}
    set total 0
    set longest 0
    for {set chain 0} {$chain < 8} {incr chain} {
        lassign [one chain $chain] scan_in scan_out clock length
        foreach name [list $scan_in $scan_out] {
            if {![dict exists $pins $name]} {
                fail "the database has no pin $name"
            }
        }
        lappend rows [list $chain [number [dict get $pins $scan_in position] 2] [number [dict get $pins $scan_out position] 2] $clock [number $length 0]]
        incr total $length
        set longest [expr {max($longest, $length)}]
    }
    lassign [one flops] flops scan_flops
    set lines [table {chain {scan_in (um)} {scan_out (um)} clock flip-flops} $rows]
    lappend lines "chained flip-flops: [number $total 0] of [number $flops 0] in the block ([number $scan_flops 0] scan flip-flops)"
    lappend lines "full load: [number $longest 0] shift cycles (longest chain)"
    return $lines
}

# decoupling

# Small-signal capacitance of each cell between VDD and VSS (fF), as the
# integration notes give it (Decoupling)
set cell_capacitance {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}

section "Decoupling" {
    set counts [dict create]
    foreach entry [find decap] {
        lassign $entry master count
        dict set counts $master $count
    }
    set capacitance 0.0
    set parts {}
    dict for {master count} $counts {
        if {![dict exists $::cell_capacitance $master]} {
            fail "DECAP_ instances of $master, which has no capacitance figure"
        }
        set capacitance [expr {$capacitance + $count * [dict get $::cell_capacitance $master]}]
        lappend parts "[number $count 0] $master"
    }
    foreach master [dict keys $::cell_capacitance] {
        if {![dict exists $counts $master]} {
            fail "no DECAP_ instance of $master"
        }
    }
    set area [lindex [one decap_area] 0]
    set lines [list "[join $parts {, }], [number $area 0] um2 in all" \
        "capacitance estimate: [number [expr {$capacitance / 1e6}] 1] nF ([number [expr {$capacitance / 1e6}] 3] nF unrounded)"]

    # The route stage's count, with the drivers and registers it decoupled,
    # less the decaps that the ECO took out to make room for its cells
    set log_path $::build/flow/logs/ihp-sg13g2/ldv_top/base/5_2_route.log
    if {![regexp -line {^Decap: (\d+) sg13g2_decap_8 and (\d+) sg13g2_decap_4, (\d+) um2, near (\d+) clock drivers and (\d+) bank registers} \
            [read_text $log_path] -> placed_8 placed_4 placed_area drivers bank]} {
        fail "$log_path has no Decap line"
    }
    set eco_log $::build/flow/logs/ihp-sg13g2/ldv_top/eco/5_4_eco.log
    if {![regexp -line {^ECO repairs: decap cells removed +(\d+)$} [read_text $eco_log] -> removed]} {
        fail "$eco_log has no line of decap cells removed"
    }
    set held [expr {[dict get $counts sg13g2_decap_8] + [dict get $counts sg13g2_decap_4]}]
    if {$placed_8 + $placed_4 - $removed != $held} {
        fail "the route stage placed [expr {$placed_8 + $placed_4}] decap cells and the ECO removed $removed, but the final database holds $held"
    }
    lappend lines "placed before detailed routing: [number $placed_8 0] sg13g2_decap_8 and [number $placed_4 0] sg13g2_decap_4, near [number $drivers 0] clock drivers and [number $bank 0] bank registers; [number $removed 0] removed by the ECO for its cells"
    return $lines
}

# printing

foreach {title body} $sections {
    puts $title
    puts [string repeat - [string length $title]]
    if {[catch {apply [list {} $body]} lines options]} {
        if {[dict get $options -errorcode] ne "FIGURES"} {
            set lines "[lindex [split $::errorInfo \n] 0] (an error of this script)"
        }
        puts "FIGURES FAIL: $title: $lines"
        incr failures
    } else {
        puts [join $lines \n]
    }
    puts ""
}
exit [expr {$failures > 0}]
