# CLOCK TREE
# The tree builder trades skew for slack unless a bound is given, so every
# tree is built with one.

proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew
}

# GLOBAL ROUTE
# The router gives its overflow only in its log, as the tracks by which gcell
# edges exceed their adjusted capacity. Returns that count.

proc route_globally {args} {
  utl::redirectStringBegin
  global_route {*}$args
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set ::route_edges_have_free_tracks 1
  if {[regexp {exceed the adjusted capacity by (\d+) tracks?(; all have free tracks)?} $text -> tracks free]} {
    set ::route_edges_have_free_tracks [expr {$free ne ""}]
    return $tracks
  }
  if {[regexp {GRT-9010} $text]} {
    error "route_globally: an overflow line that this hook does not read"
  }
  return 0
}

# Whether every gcell edge of the last global route that exceeds its adjusted
# capacity still has free tracks within its full capacity.
proc route_edges_have_free_tracks {} {
  return $::route_edges_have_free_tracks
}
