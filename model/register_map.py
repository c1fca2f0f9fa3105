# Register map and AHB responses by release

RELEASES = ("1.0", "1.1")

REGISTERS = {
    0x000: ("CTRL", "rw"),
    0x004: ("LEVEL", "rw"),
    0x008: ("HOLDOFF", "rw"),
    0x00C: ("COMMIT", "commit"),
    0x010: ("STATUS", "ro"),
    0x014: ("EVENT_COUNT", "ro"),
    0x018: ("LOSS_COUNT", "ro"),
}

REVISION_OFFSET = 0x01C
REVISION_VALUE = 0x0000_0101
WORD = 2


def register_map(release):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    registers = dict(REGISTERS)
    if release != "1.0":
        registers[REVISION_OFFSET] = ("REVISION", "constant")
    return registers


def response(release, address, size, write, values=None, busy=False, core_ready=True):
    """Give (resp, hrdata) for one transfer's data phase: resp is 'OKAY' or 'ERROR'.

    values holds the read value of each register by name; REVISION is the constant.
    HRDATA is 0 in both ERROR cycles and for every write.
    """
    registers = register_map(release)
    if size != WORD or address not in registers:
        return "ERROR", 0
    name, kind = registers[address]
    if write and kind == "commit" and (busy or not core_ready):
        return "ERROR", 0
    if write:
        return "OKAY", 0
    if kind == "constant":
        return "OKAY", REVISION_VALUE
    return "OKAY", (values or {}).get(name, 0)


def release_of(read_revision):
    """Tell the release from a word read of 0x01C, given as (resp, hrdata)."""
    resp, data = read_revision
    if resp == "ERROR":
        return "1.0"
    major = (data >> 8) & 0xFF
    minor = data & 0xFF
    return f"{major}.{minor}"
