# skew bounds of each level's tree, in ps
set clock_skew_bound {rule_bank 25 hdr_pipe 30 upf_slice 30}

# insertion delay of each level's tree at its own registers, as {mean latest}
# in ps, measured on release 2.5's final layouts without the clock port's
# driving cell (run 43). The mean is midway between early and late, the
# latest a late arrival.
set clock_insertion {
  rule_bank {SS {220.7 247.6} FF {130.9 154.3}}
  hdr_pipe {SS {193.8 224.9} FF {112.5 128.0}}
  upf_slice {SS {381.2 415.2} FF {237.4 260.3}}
}

# The top's balance holds the banks' registers in a window 9 ps wide, counted
# from each partition's latency, so a partition whose tree moves by more than
# about half of that moves its registers out of the window that the top was
# built for. The bank's new grid in release 2.4 moved its mean by 3.1 ps at
# SS, which still passes.
set clock_insertion_tolerance 5.0
