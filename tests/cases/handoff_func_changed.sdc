# the functional constraints with one output load changed, which the
# hand-off constraints must no longer equal
source constraints/func.sdc
set_load 12 [all_outputs]
