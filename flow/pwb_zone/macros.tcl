# ============================================================================
# macros.tcl : SRAM column, orientations and keep-outs
# ============================================================================
# Every signal pin of these macros lies on the south edge in R0.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Column plan, north to south (um)
# ----------------------------------------------------------------------------
# The column fills the northeast corner, so logic lies only south and west
# of it. Each bank's macros face each other across one channel (lower MX,
# upper R0), and the mask at the foot of the column faces the band (R0).
# The back-to-back gaps are all keep-out, because vertical wires cannot
# leave them past the macros.
set channel      120.0
set back_gap      20.0
set pin_keepout   10.0
set back_keepout  10.0
set west_keepout  40.0

set column {
  u_odd_high  R0  channel
  u_odd_low   MX  back
  u_even_high R0  channel
  u_even_low  MX  back
  u_mask      R0  none
}

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each macro's top edge is the bottom of the one above less the gap, and its
# origin is moved down to the next row.
set top $core_y1
set placed {}
foreach {wrapper orientation below} $column {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}.u_macro" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "expected one SRAM macro in $wrapper, found [llength $matches]"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  set x [snap [expr {$core_x1 - $width}] $core_x0 $site_width]
  set y [snap [expr {$top - $height}] $core_y0 $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "Macro %-22s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]

  # Keep-outs: a narrow strip on the pin and back edges and the full gap
  # towards the spine. The east edge is the core's, and the top macro's
  # keep-out runs up to the north edge.
  if {$orientation eq "MX"} {
    set south $back_keepout
    set north $pin_keepout
  } else {
    set south $pin_keepout
    set north $back_keepout
  }
  set box [list [expr {$x - $west_keepout}] [expr {$y - $south}] \
                [expr {min($x + $width, $core_x1)}] [expr {min($y + $height + $north, $core_y1)}]]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
  $blockage setMaxDensity 0.0

  switch $below {
    channel { set top [expr {$y - $channel}] }
    back    { set top [expr {$y - $back_gap}] }
    none    { set top $y }
  }
}

# ----------------------------------------------------------------------------
# Pocket beside the mask
# ----------------------------------------------------------------------------
# The mask is narrower than the banks, so the lowest bank overhangs a pocket
# west of it. Cells there sit under a macro row and wire to the band and the
# channels straight across it, so the pocket is blocked up to the bank.
set mask_box [[lindex $placed end] getBBox]
set bank_box [[lindex $placed end-1] getBBox]
set pocket [odb::dbBlockage_create $block \
  [expr {[$bank_box xMin] - round($west_keepout * $dbu)}] [$mask_box yMin] [$mask_box xMin] [$bank_box yMin]]
$pocket setMaxDensity 0.0

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 ||
      ([$box yMin] - [$core yMin]) % round($row_height * $dbu) != 0} {
    error "[$inst getName] is off the site grid"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
