# Clock tree retuning of the layout tool

# Even out the register clock tree on the present wires
# The retuning judges each round by skew alone, so the timing repair must follow it. On a design that
# is not yet routed it keeps the SRAM clocks' planned lead.
proc even_clock_tree {max_skew} {
    repair_clock_tree -judge_by skew -max_skew $max_skew
}
