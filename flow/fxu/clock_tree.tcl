# -----------------------------------------------------------------------------
# clock_tree.tcl  Top clock tree: root multiplexers and tree cells
# -----------------------------------------------------------------------------
# The requirements bound insertion at 650 ps from the top root. The xclk
# tree reaches 23,900 register and gate pins over the whole 717 x 323 um
# outline, and the partitions' clock pins are tapped so that their
# registers meet the mean arrival of the top's own, so the top's tree sets
# the insertion of every xclk register. The tree is therefore built from
# cells chosen here, not from the libraries' default list.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/pre_cts.tcl

# -----------------------------------------------------------------------------
# Root multiplexers
# -----------------------------------------------------------------------------
# Each clock root is an AO22x2 in the RTL, which drives the first tree
# buffer. Repair would otherwise size it down to an AO22x1, which took
# 63 ps to drive that buffer at SS. It takes the LVT flavour of the same
# size, the fastest that the kit has, and is held there.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
foreach name {u_xclk_mux.u_mux u_fclk_mux.u_mux u_aclk_mux.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_tree.tcl: no root multiplexer $name"
  }
  $inst swapMaster $root_master
  set_dont_touch [get_cells $name]
  puts "Clock root $name [[$inst getMaster] getName], held"
}

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------
# LVT buffers from x4 to x24. With the libraries' list, the tree took RVT
# cells down to BUFx2 on its trunk and 11 to 14 levels, and its latency at
# the tree stage was 668 to 697 ps; with this list it was 479 to 500 ps on
# the same placement. The x24 buffer serves the root, also on the long wire
# from the xclk pin to its multiplexer, which the tree builder buffers
# with the same cells. The small sizes are kept for the leaves, so that a
# leaf buffer is sized to its cluster.
set_cts_config \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
             BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L
