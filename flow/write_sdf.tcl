# usage: set SDF_DEF, SDF_LEF, SDF_LIB, SDF_SPEF, SDF_SDC and SDF_OUT in the
# environment (LEF, LIB and SDC may be lists), then run this script in OpenROAD

proc fail {message} {
    puts "write_sdf: FAIL $message"
    exit 1
}

foreach name {DEF LEF LIB SPEF SDC OUT} {
    if {![info exists ::env(SDF_$name)] || $::env(SDF_$name) eq ""} {
        fail "SDF_$name is not set"
    }
}
foreach file [concat $::env(SDF_LEF) $::env(SDF_LIB) $::env(SDF_SDC) [list $::env(SDF_DEF) $::env(SDF_SPEF)]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}

# layout and views of the corner
if {[catch {
    foreach lef $::env(SDF_LEF) {
        read_lef $lef
    }
    foreach lib $::env(SDF_LIB) {
        read_liberty $lib
    }
    read_def $::env(SDF_DEF)
} error]} {
    fail "cannot read the views: $error"
}

# every name in the SPEF must be found in the layout, or its net gets no delay
sta::redirect_string_begin
set status [catch {read_spef $::env(SDF_SPEF)} error]
set messages [sta::redirect_string_end]
if {$status} {
    fail "cannot read $::env(SDF_SPEF): $error"
}
set missing [regexp -all -line {STA-16(48|50)} $messages]
if {$missing > 0} {
    puts [join [lrange [split $messages "\n"] 0 9] "\n"]
    fail "SPEF names not found in the layout ($missing warnings)"
}

# board loads and input slews come with the mode's constraints
foreach sdc $::env(SDF_SDC) {
    if {[catch {read_sdc $sdc} error]} {
        fail "cannot read $sdc: $error"
    }
}

file mkdir [file dirname $::env(SDF_OUT)]
set partial $::env(SDF_OUT).partial
if {[catch {write_sdf -no_timestamp -digits 4 $partial} error]} {
    fail "write_sdf: $error"
}
file rename -force $partial $::env(SDF_OUT)
puts "write_sdf: [file size $::env(SDF_OUT)] bytes in $::env(SDF_OUT)"
