`verilator_config
// ============================================================================
// top.vlt : lint waivers of the top level
// ============================================================================

// the register file decodes word addresses, so the byte offset is never read
lint_off -rule UNUSEDSIGNAL -file "*gavotte_regs.sv" -match "*'write_address'*"
lint_off -rule UNUSEDSIGNAL -file "*gavotte_regs.sv" -match "*'read_address'*"

// the bits below a rounding cut only carry into the kept bits
lint_off -rule UNUSEDSIGNAL -file "*gavotte_weight_collect.sv" -match "*'sum'*"
lint_off -rule UNUSEDSIGNAL -file "*gavotte_isqrt.sv" -match "*'product'*"
lint_off -rule UNUSEDSIGNAL -file "*gavotte_isqrt.sv" -match "*'newton'*"

// the shared package also holds tile sizes and latencies that the top never reads
lint_off -rule UNUSEDPARAM -file "*gavotte_pkg.sv"

// the kit's SRAM model is not ours, and its timing arcs warn before a file waiver applies
lint_off -file "*fakeram_256x128.v"
lint_off -rule SPECIFYIGN
