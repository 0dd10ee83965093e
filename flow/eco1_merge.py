"""Patch of ECO 1 for the registers whose read-back logic it widens

The RTL change makes 0x03C a register address (is_register no longer leaves out 0xF) and reads
list_info there. For the registers that answer a command this changes only the outcome at 0x03C:

- reg_answer[b] takes (cmd_valid & is_register & ~cmd_write) ? reg_rdata[b] : 0. At 0x03C the frozen
  logic gives 0, since is_register was 0 there, and the patched logic gives list_info[b]; at every
  other address both give the same. So the new data is the frozen data OR (read of 0x03C AND
  list_info[b]), one a21o a bit on the frozen cone's output, for the bits that list_info drives
  (4:0, 8 and 31:12; the others read 0 at 0x03C before and after).
- reg_slverr takes cmd_valid & ~is_register & ~table_go, which was cmd_valid at 0x03C (0x03C is no
  table address) and is 0 now. So the new value is the frozen value AND NOT (address is 0x03C).
- list_info[b] is list_done ? (the list's figure) : (the held figure), which is the data input of
  the new register that holds bit b, so the merge reads that net.

This keeps the frozen read-back cones in place, where copying the patched netlist's cones would
rebuild the whole read multiplexer of 27 registers and leave the frozen one dead. Equivalence of the
ECO netlist with the patched netlist is the proof that this derivation is right.

merge() returns the gates and the rewired data pins in the terms of flow/eco_patch.py:
references are ('q', register), the output of a register of the frozen design; ('old_d', register),
the net on a frozen register's data pin before the ECO; ('new_d', register), the data net of a new
register of the patch; and ('gate', name), the output of another gate of the merge.
"""

CMD = "u_cdc_handshake"
CONFIG = "u_config_regs"


def addr(bit):
    return ("q", f"{CMD}.cmd_addr[{bit}]$_DFFE_PP_")


def answer(bit):
    return f"{CONFIG}.reg_answer[{bit}]$_DFF_PP0_"


# list_info bits and the new register whose data input carries each
LIST_INFO = {bit: f"{CONFIG}.info_taps[{bit}]$_DFFE_PP0P_" for bit in range(5)}
LIST_INFO[8] = f"{CONFIG}.info_detected$_DFFE_PP0P_"
LIST_INFO.update({bit: f"{CONFIG}.info_peak[{bit - 12}]$_DFFE_PP0P_" for bit in range(12, 32)})

# Each read strobe drives at most seven a21o, under the library's fanout limit of 8
STROBES = 4


def merge():
    gates = []   # (name, master, output pin, {input pin: reference})
    rewires = {}  # register: reference of its new data net

    # Address 0x03C is command address 0x00F: bits 3:0 high, bits 9:4 low
    gates.append(("addr_lo", "sg13g2_and4_1", "X", {"A": addr(0), "B": addr(1), "C": addr(2), "D": addr(3)}))
    gates.append(("addr_mid", "sg13g2_nor4_1", "Y", {"A": addr(4), "B": addr(5), "C": addr(6), "D": addr(7)}))
    gates.append(("addr_hi", "sg13g2_nor2_1", "Y", {"A": addr(8), "B": addr(9)}))
    gates.append(("is_info", "sg13g2_and3_1", "X",
                  {"A": ("gate", "addr_lo"), "B": ("gate", "addr_mid"), "C": ("gate", "addr_hi")}))

    # A read command: cmd_valid and not cmd_write
    gates.append(("read", "sg13g2_nor2b_1", "Y",
                  {"A": ("q", f"{CMD}.cmd_write$_DFFE_PP_"), "B_N": ("q", f"{CMD}.cmd_valid$_DFF_PP0_")}))
    for strobe in range(STROBES):
        gates.append((f"read_info_{strobe}", "sg13g2_and4_1", "X",
                      {"A": ("gate", "addr_lo"), "B": ("gate", "addr_mid"), "C": ("gate", "addr_hi"),
                       "D": ("gate", "read")}))

    # reg_answer: frozen data OR (read of 0x03C AND list_info)
    for index, bit in enumerate(sorted(LIST_INFO)):
        name = f"answer_{bit}"
        gates.append((name, "sg13g2_a21o_1", "X",
                      {"A1": ("gate", f"read_info_{index % STROBES}"), "A2": ("new_d", LIST_INFO[bit]),
                       "B1": ("old_d", answer(bit))}))
        rewires[answer(bit)] = ("gate", name)

    # reg_slverr: frozen value AND NOT (address is 0x03C); Y = !(A | !B_N)
    slverr = f"{CONFIG}.reg_slverr$_DFF_PP0_"
    gates.append(("slverr", "sg13g2_nor2b_1", "Y", {"A": ("gate", "is_info"), "B_N": ("old_d", slverr)}))
    rewires[slverr] = ("gate", "slverr")
    return gates, rewires
