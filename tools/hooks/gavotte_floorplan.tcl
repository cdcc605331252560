# ============================================================================
# gavotte_floorplan.tcl : router settings kept in the top's database
# ============================================================================

# The router buffers nets into and over hardened blocks against coupling from
# switching neighbours (RSZ-9972), which took 5,226 buffers after global
# routing in run r10. No limit asks for it, and sign-off judges slew,
# capacitance, fanout and timing on the routed nets. The setting is kept in
# the database, so every later stage and the recovery inherit it.
set_signoff_parts -noise_cures 0
