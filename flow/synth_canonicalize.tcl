# WINDOW WRITER ARRAYS
# The memory passes would widen the window writer's per-channel arrays to four channels a word and
# number the flops by the wide word, which the rtl check then pairs with the wrong channels (run rt4).
# The arrays are mapped to flops here, one word per channel.
select -assert-any win_wr*/m:*
memory_map win_wr*/m:*

# ARCTANGENT TABLE
# The memory passes would move the step register behind the table, leaving unnamed flops that hold
# the table's output, so the table is mapped to logic first.
select -assert-any sic_acquire*/m:*
memory_map sic_acquire*/m:*

# BINARY STATE CODES
# The sample kinds have no reset, so a one-hot code has no state from which to compare it with the
# RTL's. One-hot, a bit of the estimator's step would take over the request valid register.
select -assert-any sic_nco*/s0_kind_a sic_nco*/s0_kind_b dmd_estimate*/step
setattr -set fsm_encoding {"none"} sic_nco*/s0_kind_a sic_nco*/s0_kind_b dmd_estimate*/step
