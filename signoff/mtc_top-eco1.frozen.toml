# Cells of ECO 1 that differ from release 1.1's final top
# Draft, written before the ECO's layout run: the except list is empty.
# make eco1-frozen lists the added and removed cells from the two final
# databases (flow/common/eco_frozen_list.tcl) and fails until this file
# is that list.

[frozen]
start = "build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "draft before the ECO's layout run; make eco1-frozen writes the list of the ECO's cells"
except = []
