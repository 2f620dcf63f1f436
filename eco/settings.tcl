# Release 1.1 ECO settings

# units whose logic the change reaches
# Their registers are compared with the release netlist by proof as well as
# by simulation. The change adds outputs to the parsers and a register to
# each writer, whose other registers keep their logic.
set eco_units {u_ahb u_csr}

# twins of the new registers
# Each new register is placed, clocked, given scan_en and stitched into its
# chain beside an existing register of the same unit and clock. The pairs
# rewrite a new register's name into its twin's.
set eco_twins {
  {\[1[12]\]\[} {[10][}
  {cap_cw_fail} {cap_hec_fail}
}

# New cells are placed at the mean of the cells they connect to, and this
# many passes let the cells of a cone settle among themselves.
set eco_place_passes 20
