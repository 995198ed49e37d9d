# outline of both levels, from the synthesized areas of the two netlists
proc read_figures {path} {
  set text [read [set channel [open $path]]]
  close $channel
  set figures {}
  foreach {- key value} [regexp -all -inline {"(\w+)":\s*"?([\w.]+)"?} $text] {
    dict set figures $key $value
  }
  return $figures
}
set de_synth [read_figures $::env(SYNTH_JSON_DE)]
set top_synth [read_figures $::env(SYNTH_JSON_TOP)]

set site_width 0.054
set row_height 0.270
set m4_pitch 0.048
# widths on 0.432 um, a multiple of both the site and the M5 pitch, so that
# the partition's origin keeps its north pins on the top's M5 tracks
set width_grid 0.432
proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}
proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

# core of the top: 1.4:1 at 53% of cells, macros and the partition's contents
set utilization 0.53
set aspect 1.4
set contents [expr {[dict get $de_synth cell_area_um2] + [dict get $de_synth macro_area_um2] \
  + [dict get $top_synth cell_area_um2] + [dict get $top_synth macro_area_um2]}]
set core_area [expr {$contents / $utilization}]
set core_width [snap [expr {sqrt($aspect * $core_area)}] $width_grid]
set core_height [snap [expr {$core_width / $aspect}] $row_height]

# partition width: its row of four macro pairs, each pair mirrored round a
# shared pin channel, pairs back to back with a halo on each side
set bank_width 16.720
set bank_height 84.000
set macro_halo 2.0
set pin_channel 12.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set de_width [snap [expr {4 * $pair_width + 3 * 2 * $macro_halo + 2 * $macro_halo}] $width_grid]

# partition height: the macro row and its halo, then a band that holds the
# partition's cells at the top's utilization
set band_height [expr {[dict get $de_synth cell_area_um2] / ($utilization * $de_width)}]
set de_height [snap [expr {[snap $macro_halo $m4_pitch] + $bank_height + $macro_halo + $band_height}] $row_height]

# a speed grade is a drop-in for the release before it, so it keeps that
# release's outline and partition box however its netlists have grown
if {[info exists ::env(OUTLINE_UM)] && $::env(OUTLINE_UM) ne ""} {
  lassign $::env(OUTLINE_UM) core_width core_height de_width de_height
  set band_height [expr {$de_height - [snap $macro_halo $m4_pitch] - $bank_height - $macro_halo}]
}

set de_x [expr {$core_width - $de_width}]
set de_y 0.0

# release 4.0 keeps the box and holds four 256x256 macros in two pairs,
# each pair mirrored round a channel of WIDE_CHANNEL_UM, with a cell column
# between the pairs (middle) or at the partition's west end (west)
set wide [expr {[info exists ::env(BANKS)] && $::env(BANKS) eq "wide"}]
if {$wide} {
  set bank_width 33.250
  set pin_channel $::env(WIDE_CHANNEL_UM)
  set pair_width [expr {2 * $bank_width + $pin_channel}]
  set wide_column $::env(WIDE_COLUMN)
  if {$wide_column ni {middle west}} {
    error "outline: WIDE_COLUMN is $wide_column, not middle or west"
  }
}

# release 3.0's square outline has a floorplan of its own at both levels
set square [expr {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "square"}]

# clock pins
# on M4 tracks (0.012 um plus a multiple of the pitch), or the router finds
# no access to them
proc m4_track {value} {
  global m4_pitch
  expr {0.012 + round(($value - 0.012) / $m4_pitch) * $m4_pitch}
}
# the partition's on its west edge just above the macro row
set de_clock_y [m4_track [expr {$bank_height + 2 * $macro_halo + 1.0}]]

puts [format "outline: core %.3f x %.3f um (%.0f um2 for %.0f um2 of contents), partition %.3f x %.3f um at x %.3f, band %.1f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $contents $de_width $de_height $de_x $band_height]
