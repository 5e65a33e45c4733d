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
TOP_PNR_SETTINGS := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/pnr_top.tcl \
                    POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_top.tcl \
                    CTS_ARGS='-sink_clustering_enable -repair_clock_nets -no_gate_clones'
