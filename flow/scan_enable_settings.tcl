# Asolo-PTB scan enable settings

# tree levels, fanout and cell from the leaves up
# A leaf takes six pins, because the spare stage later hangs each spare flop on the leaf of its
# chain neighbour, up to two on one leaf, and the cells' fanout limit is 8. Above the third level
# each buffer drives two, and the last line serves every level up to the top, so that no branch
# runs much over half a millimetre.
set scan_enable_levels {
  6 sg13g2_buf_4
  8 sg13g2_buf_8
  8 sg13g2_buf_16
  2 sg13g2_buf_16
}

# wide leaves
# A leaf whose pins spread over more than this half-perimeter, in um, takes the cell of the level
# above, because a few such leaves gave the slowest edges of the tree.
set scan_enable_wide_leaf 200.0

# chain from the port to the top, longest link in um
set scan_enable_branch 500.0
