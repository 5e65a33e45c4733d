# -----------------------------------------------------------------------------
# pnr_top.mk  Layout tool settings of the top's placement and routing
# -----------------------------------------------------------------------------
# Kept apart from flow.mk, so that the top's placement stamp lists these
# settings and not every rule of the flow.

# The layout tool's own settings of the top come in through a hook of the
# global placement, which the top's configuration leaves free, and its
# repair of the routed top through the hook after detailed routing, which
# then writes the routed DEF as the configuration's own hook does.
# The tree builder copied the aclk multiplexer nine times where its
# registers lay apart. In shift mode the copies hung at different points of
# the buffered scan_clk net, and hold between their registers failed by
# 71 ps, so the top's trees are built without copies of gates.
# With the top's LVT tree cells (flow/fxu/clock_tree.tcl), an x24 leaf
# buffer took 48 gated registers, whose clock slew read 77 ps at SS on the
# placement's wires against sign-off's 60 ps at the typical corner. The
# leaves are therefore built for 50 ps at their register pins, which the
# tree builder aims at 4/5 of: the largest slew at a register then read
# 38 ps at xclk and 42 ps at fclk, for 42 ps more latency (xclk 517 to
# 542 ps at the tree stage).
TOP_PNR_SETTINGS := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/pnr_top.tcl \
                    POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_top.tcl \
                    CTS_ARGS='-sink_clustering_enable -repair_clock_nets -no_gate_clones -max_sink_slew 50'
