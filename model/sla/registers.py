# Register values over time
import bisect

ADDRESSES = {
    "MODULATION": 0x01, "PPS_WINDOW": 0x02, "PPS_REACQUIRE": 0x03, "GPS_SECOND": 0x04,
    "SERVO_GAIN": 0x09,
}
for _c in range(8):
    ADDRESSES[f"OFFSET_{_c}"] = 0x10 + _c
    ADDRESSES[f"TRIM_{_c}"] = 0x18 + _c
    ADDRESSES[f"NOMINAL_{_c}"] = 0x20 + _c
    ADDRESSES[f"CARRIER_STATUS_{_c}"] = 0x28 + _c
NAMES = {address: name for name, address in ADDRESSES.items()}

RESET = {"SERVO_GAIN": 0x80}


def register_name(name_or_address):
    """Accept a register name (``TRIM_3``) or address (0x1B) and return the name."""
    if isinstance(name_or_address, str):
        name = name_or_address.upper()
        if name not in ADDRESSES:
            raise ValueError(f"unknown register {name_or_address}")
        return name
    if name_or_address not in NAMES:
        raise ValueError(f"no writable register at address {name_or_address:#x}")
    return NAMES[name_or_address]


class RegisterHistory:
    """Values of the RW registers as a function of the cycle."""

    def __init__(self):
        self.writes = {}

    def write(self, cycle, name, value):
        cycles, values = self.writes.setdefault(name, ([], []))
        position = bisect.bisect_right(cycles, cycle)
        cycles.insert(position, cycle)
        values.insert(position, value & 0xFFFF_FFFF)

    def value(self, name, cycle):
        """Value of register ``name`` during cycle ``cycle`` (writes at that cycle included)."""
        if name not in self.writes:
            return RESET.get(name, 0)
        cycles, values = self.writes[name]
        position = bisect.bisect_right(cycles, cycle)
        return values[position - 1] if position else RESET.get(name, 0)
