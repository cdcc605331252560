# ============================================================================
# exponent_late.change : tile's exponent answer one cycle later
# ============================================================================
# Edits for eco/metal_eco.tcl on the recovered tile of release 1.2; net and
# cell names are those of that database. The RTL change is
# exponent_late.patch, which adds a fifth stage to exponent_delay.
#
# _04670_ is the QN net of exponent_delay[3]. Besides the scan input of
# exponent_delay[2] it drives rebuffer78 alone, the root of the select
# tree of exponent_fire, which reaches up_exp_valid (through _46209_) and
# the exponent word's multiplexer of up_col_data. _21533_ is the inverted
# registered reset, on which _43269_ resets exponent_delay[3]. Both spares
# are named (at=), those of the focus cluster beside exponent_delay[3], so
# that a rerun wires the same cells.

# ---------------------------------------------------------------- fifth stage
# A spare NOR2 of _04670_ and _21533_ gives the stage's data, exponent_delay[3]
# while the reset is released, as _43269_ does for the stage before. The
# spare flop stays out of scan, with SE and SI on their tie.
use exponent_next  NOR2x1 A=_04670_ B=_21533_ Y=eco_exponent_next at=spare_NOR2x1_246
use exponent_fifth SDFHx1 D=eco_exponent_next CLK=leaf:core_clk QN=eco_exponent_fifth_qn at=spare_SDFHx1_238

# ---------------------------------------------------------------- select tree
# The new stage's QN takes the place of _04670_ at the tree's root, with the
# same polarity.
connect rebuffer78/A eco_exponent_fifth_qn
