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
