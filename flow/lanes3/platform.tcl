# Three-lane derivative: the 850 MHz block's periods, constraints and views, at three Gram lanes
if {$lanes != 3} {
  error "lanes3: LANES is $lanes, and the derivative has three"
}
