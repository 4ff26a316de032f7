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
  if {[regexp {exceed the adjusted capacity by (\d+) tracks} $text -> tracks]} {
    return $tracks
  }
  return 0
}
