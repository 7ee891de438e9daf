# spare pool: kits, island grid and island shapes, read by the placement hook and the floorplan check

# Every regular island holds one kit. It serves the lookup's pipeline, training and the ring node,
# and a further change of release 1.1's size anywhere in the logic, from the nearest islands.
set spare_kits [dict create]
dict set spare_kits regular {
  SDFHx1_ASAP7_75t_L 3
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AND4x1_ASAP7_75t_R 1
  AND5x1_ASAP7_75t_R 1
}

# The hop island holds the walker's share of the recursion stop, the compares of both threads,
# their stop flags and the lookup index two cycles on, with buffers for hold.
dict set spare_kits hop {
  SDFHx1_ASAP7_75t_L 12
  XOR2x2_ASAP7_75t_R 36
  AND5x1_ASAP7_75t_R 8
  AND2x2_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 10
  BUFx2_ASAP7_75t_R 4
}

# one tie cell for every two spares, so that the tie nets stay short in crowded rows
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 2

# regular islands on an 8 x 4 grid over the core, each moved at most 0.6 pitch to clear the SRAMs
set spare_columns 8
set spare_rows 4

# island widths in um, and the free width beside each cell in cell widths: the hop island stands
# at half density, because most of its pins take a new wire in the ECO
set spare_island_width [dict create regular 5.4 hop 10.8]
set spare_spread [dict create regular 0 hop 1]
