# Read-back of the LEF and Liberty hand-off views
# openroad -exit scripts/views/check_views.tcl, with VIEWS (the folder) in
# the environment. Prints VIEWS FAIL for each fault and exits 1 on any.

if {![info exists ::env(VIEWS)] || $::env(VIEWS) eq ""} {
    puts "VIEWS FAIL: VIEWS is not set"
    exit 1
}
set folder $::env(VIEWS)
set failures 0

proc fail {message} {
    puts "VIEWS FAIL: $message"
    incr ::failures
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set files {ldv_top.lef ldv_top_slow.lib ldv_top_typ.lib ldv_top_fast.lib ldv_top.func.sdc ldv_top.shift.sdc}
foreach file $files {
    if {![file readable $folder/$file]} {
        puts "VIEWS FAIL: cannot read $folder/$file"
        exit 1
    }
}

# generator line, and nothing that changes from build to build
set date {\m(Mon|Tue|Wed|Thu|Fri|Sat|Sun|Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]* +[0-9]|[0-9]{4}-[0-9]{2}-[0-9]{2}|[0-9]{1,2}:[0-9]{2}:[0-9]{2}}
regsub -all {\W} [info hostname] {\\&} host
foreach file $files {
    set text [read_text $folder/$file]
    set first [lindex [split $text \n] 0]
    if {[string first "make views" $first] < 0} {
        fail "$file does not name make views on its first line"
    }
    if {[regexp -- $date $text found]} {
        fail "$file holds a date ($found)"
    }
    if {[regexp -- {/(work|var|tmp|opt|home|usr)/} $text found]} {
        fail "$file holds a path ($found)"
    }
    if {[regexp -- "\\m$host\\M" $text]} {
        fail "$file holds the host name"
    }
}

# LEF abstract
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $folder/ldv_top.lef
set master [[ord::get_db] findMaster ldv_top]
if {$master eq "NULL"} {
    puts "VIEWS FAIL: ldv_top.lef has no macro ldv_top"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set obstructed {}
foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] $box
}
if {[lsort [dict keys $obstructed]] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "obstructions on [lsort [dict keys $obstructed]], not on Metal1 to Metal5"
}
dict for {layer boxes} $obstructed {
    set whole 0
    foreach box $boxes {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            set whole 1
        }
    }
    if {!$whole} {
        fail "the obstruction on $layer does not cover the whole block"
    }
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins $name
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
    }
    if {$name in {VDD VSS}} {
        if {$type ne [expr {$name eq "VDD" ? "POWER" : "GROUND"}]} {
            fail "pin $name is $type"
        }
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "pin $name has a shape on [[$box getTechLayer] getName]"
                break
            }
        }
        continue
    }
    if {$type in {POWER GROUND}} {
        fail "pin $name is a supply"
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0 || [$box xMax] == $width} {
            set sides {Metal3}
        } elseif {[$box yMin] == 0 || [$box yMax] == $height} {
            set sides {Metal2 Metal4}
        } else {
            fail "pin $name is off the edge"
            continue
        }
        if {$layer ni $sides} {
            fail "pin $name is on $layer"
        }
    }
}
foreach name {VDD VSS} {
    if {$name ni $lef_pins} {
        fail "no $name pin"
    }
}

# Liberty models
# Every corner's model reads back, names the LEF's pins, and has the port
# timing of mode func: setup and hold on the clocked inputs, clock to output
# on the clocked outputs, and each clock's insertion delay. The upper half of
# reg_wdata is never read, so it has no arc.
set expected {}
foreach {bus width clock arcs} {
    adc_data 8 clk_core {setup_rising hold_rising}
    reg_addr 12 clk_reg {setup_rising hold_rising}
    reg_wdata 16 clk_reg {setup_rising hold_rising}
    vel_word 32 clk_core rising_edge
    reg_rdata 32 clk_reg rising_edge
} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set expected "$bus\[$bit\]" [list $clock $arcs]
    }
}
foreach {port clock arcs} {
    reg_req clk_reg {setup_rising hold_rising}
    reg_write clk_reg {setup_rising hold_rising}
    vel_valid clk_core rising_edge
    len_pulse clk_core rising_edge
    len_dir clk_core rising_edge
    reg_ack clk_reg rising_edge
    clk_core {} {min_clock_tree_path max_clock_tree_path}
    clk_reg {} {min_clock_tree_path max_clock_tree_path}
} {
    dict set expected $port [list $clock $arcs]
}

foreach corner {slow typ fast} {
    set file ldv_top_$corner.lib
    if {[catch {read_liberty $folder/$file} message]} {
        fail "$file does not read back: $message"
        continue
    }
    set found {}
    set liberty_pins {}
    set pin ""
    set related ""
    foreach line [split [read_text $folder/$file] \n] {
        if {[regexp {^ *(pg_)?pin\("([^"]+)"\)} $line -> pg pin]} {
            lappend liberty_pins $pin
        } elseif {[regexp {^ *bus\(} $line]} {
            set pin ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
            continue
        } elseif {$pin ne "" && [regexp {timing_type : ([a-z_]+)} $line -> type]} {
            dict lappend found $pin [list $related $type]
            set related ""
        }
    }
    if {[lsort $liberty_pins] ne [lsort $lef_pins]} {
        fail "$file and ldv_top.lef name different pins"
    }
    dict for {port expectation} $expected {
        lassign $expectation clock arcs
        foreach arc $arcs {
            set have [expr {[dict exists $found $port] ? [dict get $found $port] : {}}]
            if {[list $clock $arc] ni $have} {
                fail "$file: $port has no $arc arc[expr {$clock eq {} ? {} : " to $clock"}]"
            }
        }
    }
}

if {$failures} {
    puts "VIEWS FAIL: $failures faults in $folder"
    exit 1
}
puts "VIEWS PASS: [llength $files] views in $folder"
