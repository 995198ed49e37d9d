# nets of release 2.1's routed DEF that have wire or vias on M6 and above,
# which the change must keep as they are
proc read_upper_nets {def_path} {
  set channel [open $def_path]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  if {$start < 0} {
    error "upper wire: no NETS section in $def_path"
  }
  set upper {}
  foreach statement [split [string range $text $start end] ";"] {
    if {[regexp {^\s*-\s+(\S+)} $statement - name] && [regexp {\m(M[6-9]|VIA(56|67|78|89))\M} $statement]} {
      dict set upper [string map {\\ {}} $name] 1
    }
  }
  return $upper
}
