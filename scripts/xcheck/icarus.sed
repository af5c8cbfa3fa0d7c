# Icarus rejects a bit select on an element of a packed array picked by a
# variable index (view_shadow[view_select][25:0]). Each such select is
# rewritten as a size cast of the whole element, which selects the same bits.

# register block, view writes
s/view_shadow\[view_select\]\[25:0\] <= reg_wdata\[31:6\];/view_shadow[view_select] <= {16'(view_shadow[view_select] >> 26), reg_wdata[31:6]};/
s/view_shadow\[view_select\]\[41:26\] <= reg_wdata\[15:0\];/view_shadow[view_select] <= {reg_wdata[15:0], 26'(view_shadow[view_select])};/

# register block, view reads
s/view_shadow\[view_select\]\[25:0\]/26'(view_shadow[view_select])/g
s/view_shadow\[view_select\]\[41:26\]/16'(view_shadow[view_select] >> 26)/g

# front end, view offset
s/view_shadow\[v\]\[36:0\]/37'(view_shadow[v])/g
