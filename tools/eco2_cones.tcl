# cells that the given pins or ports reach, or that reach them, up to
# register clock pins
proc fanout_cells {sources} {
  return [get_fanout -from $sources -only_cells]
}

proc fanin_cells {sinks} {
  return [get_fanin -to $sinks -only_cells]
}
