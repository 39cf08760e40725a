# AREA_DEF=.. PLATFORM_DIR=.. openroad -exit -no_splash scripts/cell_area.tcl
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $env(AREA_DEF)

# area by LEF class
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set classes {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_SPACER BLOCK}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
        continue
    }
    set class [$master getType]
    if {![info exists count($class)]} {
        lappend classes $class
        set count($class) 0
        set area($class) 0.0
    }
    incr count($class)
    set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / $scale / $scale}]
}

# standard cells are the logic and tie cells; spares, taps, endcaps, fill, decap and macros stay out
set cells 0
set cell_area 0.0
puts [format "%-16s %9s %12s" class instances "area (um2)"]
foreach class $classes {
    puts [format "%-16s %9d %12.3f" $class $count($class) $area($class)]
    if {$class in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr cells $count($class)
        set cell_area [expr {$cell_area + $area($class)}]
    }
}
puts [format "%-16s %9d %12.3f" "standard cells" $cells $cell_area]
puts [format "%-16s %9d %12.3f" "spare cells" $spares $spare_area]
