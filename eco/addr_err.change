# ============================================================================
# addr_err.change : SLVERR at unmapped addresses, ADDR_ERR, ID revision 2
# ============================================================================
# Edits for eco/metal_eco.tcl on the recovered top of release 1.2; net and
# cell names are those of that database. It is the record of release 1.3;
# its RTL change is in rtl/ from release 2.0 on, and release 1.3 is rebuilt
# from its own commit, which also holds addr_err.patch.
# Spare flops give QN alone, so the new registers' outputs (qn) are
# inverted and the logic is written for that. AO22 with its B pair left on
# the tie serves as AND2, AO22, AO21 and OAI21 with paired inputs as OR2 or
# NAND2, because each spare cluster holds one AND2 and one OR2. Every spare
# is named (at=), so that a rerun wires the same cells.

# ---------------------------------------------------------------- read path time
# The read multiplexer had 15 ps of setup slack at SS (read_address[3] to
# read_data[3]), and the NAND2 that takes the place of its last inverter
# for bit 3 costs about 50 ps, since the nearest spares lie 10 to 15 um
# away. The time comes from hold buffers that the slowest select paths no
# longer pass: hold4555 (read address bit 3) for _24911_ and _24920_,
# hold4525 and hold4526 (bit 2) for _24914_ and _24926_, hold4605 and
# hold4543 (words 0x00-0x03) for _24915_, _24921_ and _25006_, and hold4584
# (words 0x08-0x0B) for _24920_ and _24925_. Every path through those
# buffers kept 95 to 115 ps of hold slack at FF, of which the buffers gave
# 30 to 64 ps; the other loads stay behind them.
connect _24911_/A _04083_
connect _24920_/C _04083_
connect _24914_/A _04082_
connect _24926_/C _04082_
connect _24915_/A _13969_
connect _24921_/A _13969_
connect _25006_/B _13969_
connect _24920_/A _13975_
connect _24925_/A _13975_

# The last inverter of bit 3 (_24955_) drives nothing once the NAND2 takes
# its place, so its input is tied off the critical net.
connect _24955_/A spare_tie_33_low

# Like pins swapped so that the latest signal takes the faster pin
connect _24954_/C _14008_
connect _24954_/B _14009_
connect _24956_/A3 eco_read_bit3
connect _24956_/A1 net1478

# ---------------------------------------------------------------- read data bit 3
# STATUS and IRQ_ENABLE bit 3 join bit 3 of the read value where _24955_
# stood: the product _14010_ is low when bit 3 reads high. _13977_ and
# _13987_ are low when STATUS and IRQ_ENABLE are read.
use read_bit3            NAND2x1 A=eco_read_bit3_none B=_14010_ Y=eco_read_bit3 at=spare_NAND2x1_141
use read_bit3_none       AND2x2  A=eco_read_status_bit3_off B=eco_read_enable_bit3_off Y=eco_read_bit3_none at=spare_AND2x2_145
use read_status_bit3_off AO22x1  A1=_13977_ A2=_13977_ B1=eco_addr_err_qn B2=eco_addr_err_qn Y=eco_read_status_bit3_off at=spare_AO22x1_148
use read_enable_bit3_off AO22x1  A1=_13987_ A2=_13987_ B1=eco_addr_err_enable_qn B2=eco_addr_err_enable_qn Y=eco_read_enable_bit3_off at=spare_AO22x1_149

# ---------------------------------------------------------------- ID 0x47560002
# Word 0 is read when _13969_ (words outside 0x00-0x03) is low and read
# address bits 3 and 2 are low (their QN _04083_ and _04082_ high). Bit 1
# gains word 0 where the inverter _24944_ stood. Bit 0 came from the
# CONTROL term of _24935_, whose input A1 now turns it off for word 0.
connect _24945_/A1 eco_read_bit1
use read_bit1            OAI21x1 A1=_13969_ A2=eco_read_bits_any B=_13999_ Y=eco_read_bit1 at=spare_OAI21x1_151
connect _24935_/A1 eco_read_bit0_off
use read_bit0_off        OR2x2   A=_13979_ B=eco_read_word_zero Y=eco_read_bit0_off at=spare_OR2x2_146
use read_word_zero       NOR2x1  A=_13969_ B=eco_read_bits_any Y=eco_read_word_zero at=spare_NOR2x1_143
use read_bits_any        NAND2x1 A=_04083_ B=_04082_ Y=eco_read_bits_any at=spare_NAND2x1_142

# ---------------------------------------------------------------- read address decode
# Read word above 0x0A: outside 0x00-0x07 (_13968_ low) and either outside
# 0x08-0x0B (net4536 high) or word 0x0B (bits 3 and 2 set).
use read_bits_both       NOR2x1  A=_04083_ B=_04082_ Y=eco_read_bits_both at=spare_NOR2x1_144
use read_mapped_high     NOR2x1  A=net4536 B=eco_read_bits_both Y=eco_read_mapped_high at=spare_NOR2x1_8
use read_unmapped        NOR2x1  A=_13968_ B=eco_read_mapped_high Y=eco_read_unmapped at=spare_NOR2x1_7

# ---------------------------------------------------------------- write address decode
# Write word above 0x0A: address bit 7 or 6 set (_10148_ low), or bit 5 with
# bit 4 or bits 3 and 2. _10150_, _14180_, _14159_ and _17880_ are the
# positive address bits 3, 2, 4 and 5.
use write_bits_low       AO21x1  A1=_10150_ A2=_14180_ B=_14159_ Y=eco_write_bits_low at=spare_AO21x1_16
use write_word_small     NAND2x1 A=_17880_ B=eco_write_bits_low Y=eco_write_word_small at=spare_NAND2x1_5
use write_unmapped       OAI21x1 A1=_10148_ A2=_10148_ B=eco_write_word_small Y=eco_write_unmapped at=spare_OAI21x1_15

# ---------------------------------------------------------------- responses
# write_error and read_error take quiet (_14018_, net4551) when a request
# arrives; an unmapped address now gives the same SLVERR.
connect _28976_/A1 eco_write_error_cause
use write_error_cause    OR2x2   A=_14018_ B=eco_write_unmapped Y=eco_write_error_cause at=spare_OR2x2_10
connect _28975_/B2 eco_read_error_cause
use read_error_cause     AO21x1  A1=net4551 A2=net4551 B=eco_read_unmapped Y=eco_read_error_cause at=spare_AO21x1_152

# ---------------------------------------------------------------- STATUS bit 3
# Set by a write acted on (_10147_) or a read arriving (net1478) at an
# unmapped address, outside quiet (net1551); cleared by a write of 1 to
# STATUS with byte 0 (_14182_ and write data bit 3, net4498); cleared by the
# registered core reset (net1370). A set wins over a clear in one cycle.
use addr_err_event       AO22x1  A1=_10147_ A2=eco_write_unmapped B1=net1478 B2=eco_read_unmapped Y=eco_addr_err_event at=spare_AO22x1_13
use addr_err_kept        AOI22x1 A1=_14182_ A2=net4498 B1=eco_addr_err_qn B2=eco_addr_err_qn Y=eco_addr_err_kept at=spare_AOI22x1_150
use addr_err_next        AO22x1  A1=net1551 A2=eco_addr_err_event B1=net1370 B2=eco_addr_err_kept Y=eco_addr_err_next at=spare_AO22x1_12
use addr_err             SDFHx1  D=eco_addr_err_next CLK=leaf:core_clk QN=eco_addr_err_qn at=spare_SDFHx1_1

# ---------------------------------------------------------------- IRQ_ENABLE bit 3
# _14162_ is high for a write of IRQ_ENABLE byte 0 or during core reset.
use addr_err_enable_data AND2x2  A=net4498 B=net1370 Y=eco_addr_err_enable_data at=spare_AND2x2_9
use addr_err_enable_kept NOR2x1  A=eco_addr_err_enable_qn B=_14162_ Y=eco_addr_err_enable_kept at=spare_NOR2x1_24
use addr_err_enable_next AO21x1  A1=_14162_ A2=eco_addr_err_enable_data B=eco_addr_err_enable_kept Y=eco_addr_err_enable_next at=spare_AO21x1_33
use addr_err_enable      SDFHx1  D=eco_addr_err_enable_next CLK=leaf:core_clk QN=eco_addr_err_enable_qn at=spare_SDFHx1_17

# ---------------------------------------------------------------- irq
# _18087_ is low when any enabled STATUS bit is set.
connect _29050_/B eco_irq_off
use irq_off              AND2x2  A=_18087_ B=eco_addr_err_irq_off Y=eco_irq_off at=spare_AND2x2_26
use addr_err_irq_off     AO22x1  A1=eco_addr_err_qn A2=eco_addr_err_qn B1=eco_addr_err_enable_qn B2=eco_addr_err_enable_qn Y=eco_addr_err_irq_off at=spare_AO22x1_29
