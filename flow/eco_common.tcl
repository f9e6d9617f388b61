# ============================================================================
# eco_common.tcl : corner parasitics and port buffers for repair
# ============================================================================
# OpenRCX with the kit's rules gives nominal capacitance, while sign-off
# reads max RC at the slow corner and min RC at the fast one (C_UNIT of
# 1.12 and 0.88 pF in its SPEF headers). Repair on the nominal extraction
# saw the top's worst path 0.52 ns better than sign-off, and left a skid
# output at 334 fF against 300 fF. Each corner therefore gets a copy of the
# extraction with that unit, and the placement estimate the same scale.
set ::corner_capacitance_scale {
  slow 1.12
  fast 0.88
  typ  1.00
}

# Extraction copies
proc read_corner_spefs {spef} {
  foreach corner $::env(CORNERS) {
    set copy [file rootname $spef]_$corner.spef
    set scale [dict get $::corner_capacitance_scale $corner]
    set in [open $spef]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
        set line [format "*C_UNIT %g %s" [expr {$unit * $scale}] $name]
      }
      puts $out $line
      if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} break
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $copy
  }
}

# Placement estimate per corner, from the fitted values of layer_rc.tcl
proc scale_layer_rc {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $::env(CORNERS) {
    set scale [dict get $::corner_capacitance_scale $corner]
    foreach line $lines {
      if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+([0-9.eE+-]+)\s*$} $line -> command options value]} continue
      $command {*}$options -capacitance [expr {$value * $scale}] -corner $corner
    }
  }
}

# A buffer between a port and the logic, where the scan stitch joined the
# port to a flop directly after the port buffers went in
proc buffer_port {name master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]

  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$label]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${label}_logic]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  utl::report "Port buffer on $name"
}

# Ports whose net reaches logic other than one buffer
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set buffers 0
    set others 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      if {[string match sg13g2_tie* [$master getName]]} { set others -1000; break }
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr buffers
      } else {
        incr others
      }
    }
    if {$others > 0} { lappend found [$bterm getName] }
  }
  return $found
}
