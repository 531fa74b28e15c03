# laypnr's tree builder spends skew on timing unless -max_skew bounds it
proc flow::tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      return [list -max_skew $::clock_skew_limit]
    }
    default {
      return {}
    }
  }
}

# laypnr warns of the partitions' tied scan_en pins, inside their timing
# models, whenever check_setup runs with scan_en held low. The clock checks
# show that warning without counting it.
proc flow::timer_notes {} {
  return {{*STA-3793*tied pins may make gates within a model*}}
}
