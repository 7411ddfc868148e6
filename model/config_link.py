"""Cycle-level model of the configuration link in rtl/config_link.sv."""

OPCODE_REGISTER = 1
OPCODE_TABLE = 2
OPCODE_SWAP = 3
REGISTERS = 16
STATUS_CLEAR = 15
TABLE_ENTRIES = 32


def header(opcode, length, address, reserved=0):
    """Header word: [31:28] opcode, [27:24] reserved, [23:16] length, [15:0] address."""
    return (opcode << 28) | (reserved << 24) | (length << 16) | address


def header_ok(data, last):
    """True when a header word (with its cfg_last) starts a well-formed packet."""
    opcode = data >> 28
    reserved = (data >> 24) & 0xF
    length = (data >> 16) & 0xFF
    end = (data & 0xFFFF) + length
    if reserved:
        return False
    if opcode == OPCODE_REGISTER:
        return length != 0 and end <= REGISTERS and not last
    if opcode == OPCODE_TABLE:
        return length != 0 and end <= TABLE_ENTRIES and not last
    if opcode == OPCODE_SWAP:
        return length == 0 and last
    return False


class ConfigLink:
    """One clk_q cycle per call of step().

    step() takes the inputs of a cycle as a dict (rst_n, cfg_valid, cfg_data,
    cfg_first, cfg_last, table_write_ready, idle_bank, swap_pending, swap_done)
    and returns the outputs seen in that cycle: cfg_ready, table_write_valid,
    table_write_address, table_write_data, swap_request, status_error,
    status_swap_pending, and the register write, table write and swap that
    take effect at the end of the cycle.
    """

    def __init__(self, register_reset):
        self.register_reset = list(register_reset)
        self.registers = list(register_reset)
        self.reset()

    def reset(self):
        self.word = None  # (data, first, last)
        self.spare = None
        self.ready = False
        self.in_packet = False
        self.packet_table = False
        self.packet_address = 0
        self.packet_remaining = 0
        self.registers = list(self.register_reset)
        self.status_error = False
        self.status_swap_pending = False

    def register_values(self):
        """The 16 output registers; register 15 reads as zero."""
        return self.registers[:STATUS_CLEAR] + [0]

    def step(self, inputs):
        out = {
            "cfg_ready": self.ready,
            "status_error": self.status_error,
            "status_swap_pending": self.status_swap_pending,
            "table_write_valid": False,
            "table_write_address": 0,
            "table_write_data": 0,
            "swap_request": False,
            "register_write": None,
            "table_write": None,
        }
        if not inputs["rst_n"]:
            self.reset()
            return out

        accept = inputs["cfg_valid"] and self.ready
        incoming = (inputs["cfg_data"], inputs["cfg_first"], inputs["cfg_last"])

        # Decode the held word
        taken = False
        error = False
        clear = False
        swap_header = False
        next_in_packet = self.in_packet
        if self.word is not None:
            data, first, last = self.word
            if first:
                ok = header_ok(data, last)
                opcode = data >> 28
                swap_header = ok and opcode == OPCODE_SWAP
                taken = not (swap_header and inputs["swap_pending"])
                out["swap_request"] = swap_header and not inputs["swap_pending"]
                if taken:
                    error = self.in_packet or not ok
                    next_in_packet = ok and opcode != OPCODE_SWAP
                    self.packet_table = opcode == OPCODE_TABLE
                    self.packet_address = data & 0x1F
                    self.packet_remaining = (data >> 16) & 0xFF
            elif self.in_packet:
                final = self.packet_remaining == 1
                ok = (last == final) and (not self.packet_table or (data >> 28) == 0)
                taken = True
                if ok and self.packet_table:
                    out["table_write_valid"] = True
                    out["table_write_address"] = (inputs["idle_bank"] << 5) | self.packet_address
                    out["table_write_data"] = data & 0xFFFFFFF
                    taken = inputs["table_write_ready"]
                    if taken:
                        out["table_write"] = (out["table_write_address"], out["table_write_data"])
                if taken:
                    if ok and not self.packet_table:
                        if self.packet_address == STATUS_CLEAR:
                            clear = bool(data & 4)
                        else:
                            self.registers[self.packet_address] = data
                        out["register_write"] = (self.packet_address, data)
                    error = not ok
                    next_in_packet = ok and not final
                    self.packet_address = (self.packet_address + 1) & 0x1F
                    self.packet_remaining = (self.packet_remaining - 1) & 0xFF
            else:
                taken = True
                error = True
        self.in_packet = next_in_packet

        if error:
            self.status_error = True
        elif clear:
            self.status_error = False
        self.status_swap_pending = swap_header or (inputs["swap_pending"] and not inputs["swap_done"])
        out["swap"] = out["swap_request"]

        # Word and spare registers
        free = self.word is None or taken
        spare_next = (not free) and (self.spare is not None or accept)
        if free:
            if self.spare is not None:
                self.word = self.spare
            elif accept:
                self.word = incoming
            else:
                self.word = None
            self.spare = None
        elif accept:
            self.spare = incoming
        self.ready = not spare_next
        return out
