// ============================================================================
// tile.vlt : Verilator lint waivers for the tile
// ============================================================================

`verilator_config

// ---------------------------------------------------------------- tile
// scan_in is stitched in layout, so the RTL leaves it open
lint_off -rule UNUSEDSIGNAL -file "*gavotte_tile.sv" -match "*'scan_in'*"

// the bits below the rounding cut of a full sum only carry into the kept bits
lint_off -rule UNUSEDSIGNAL -file "*gavotte_tile_early.sv" -match "*'q_full'*"
lint_off -rule UNUSEDSIGNAL -file "*gavotte_tile_early.sv" -match "*'r_full'*"

// a lane that accumulates in its own output register (two lanes) ignores hold
lint_off -rule UNUSEDSIGNAL -file "*gavotte_tile_cmac.sv" -match "*'hold'*"

// ---------------------------------------------------------------- shared files
// the package holds sizes that only the top uses
lint_off -rule UNUSEDPARAM -file "*gavotte_pkg.sv"

// the kit's clock gate model has timing checks that Verilator skips
lint_off -rule SPECIFYIGN

// the kit's models carry a timescale and the RTL carries none
lint_off -rule TIMESCALEMOD

// the kit's cell models are read as they are shipped
lint_off -file "*asap7sc7p5t_SEQ_*"
