# ----------------------------------------------------------------------------
# registers.py : register map, reset values and write rules
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
ID               = 0x0000
STATUS           = 0x0004
IRQ_STATUS       = 0x0008
IRQ_ENABLE       = 0x000C
SAMPLE_OFFSET    = 0x0010
SYMBOL_COUNT     = 0x0014
SWAP_LEAD        = 0x0018
SWAP_MARGIN      = 0x001C
LMS_CONTROL      = 0x0020
SNR_CONTROL      = 0x0024
BIT_TARGET       = 0x0028
ENERGY_BUDGET    = 0x002C
GAP_LOG2         = 0x0030
CARRIER_PHASE    = 0x0034
CARRIER_LEVEL    = 0x0038
TRAINING_SYMBOLS = 0x003C
ENGINE_CONTROL   = 0x0040
EVENT_COUNTS     = 0x0044
SWAP_SYMBOL      = 0x0048
RETRY_LIMIT      = 0x004C
DATA_HIGH        = 0x0050

# Name, address, reset value, mask of the bits that are stored
READ_WRITE = [
    ("IRQ_ENABLE",       IRQ_ENABLE,       0x00000000, 0x0000003F),
    ("SAMPLE_OFFSET",    SAMPLE_OFFSET,    0x00000000, 0x000003FF),
    ("SWAP_LEAD",        SWAP_LEAD,        0x00000040, 0x0000FFFF),
    ("SWAP_MARGIN",      SWAP_MARGIN,      0x00000040, 0x0000FFFF),
    ("LMS_CONTROL",      LMS_CONTROL,      0x0000010C, 0x0000011F),
    ("SNR_CONTROL",      SNR_CONTROL,      0x00000104, 0x0000010F),
    ("BIT_TARGET",       BIT_TARGET,       0x00000700, 0x000007FF),
    ("ENERGY_BUDGET",    ENERGY_BUDGET,    0xFFFFFFFF, 0xFFFFFFFF),
    ("GAP_LOG2",         GAP_LOG2,         0x00000300, 0x0000FFFF),
    ("CARRIER_PHASE",    CARRIER_PHASE,    0x00000000, 0x0000FFFF),
    ("CARRIER_LEVEL",    CARRIER_LEVEL,    0x00000000, 0x00003FFF),
    ("TRAINING_SYMBOLS", TRAINING_SYMBOLS, 0x00000000, 0x0000FFFF),
    ("RETRY_LIMIT",      RETRY_LIMIT,      0x00000003, 0x0000000F),
    ("DATA_HIGH",        DATA_HIGH,        0x00000000, 0xFFFFFFFF),
]

ID_VALUE = 0x444D5452

# STATUS bits
INIT_DONE        = 1 << 0
ALIGNED          = 1 << 1
ENGINE_BUSY      = 1 << 2
SWAP_PENDING     = 1 << 3
ACTIVE_TABLE     = 1 << 4
TRAINING         = 1 << 5
SNAPSHOT_RUNNING = 1 << 6

# IRQ_STATUS bits
SWAP_DONE         = 1 << 0
MESSAGE_LATE      = 1 << 1
START_REFUSED     = 1 << 2
MESSAGE_ABANDONED = 1 << 3
SNAPSHOT_DONE     = 1 << 4
LINK_ABORTED      = 1 << 5

# EVENT_COUNTS fields, by bit offset
LATE_COUNT        = 0
REFUSED_COUNT     = 8
SKIPPED_SNAPSHOTS = 16
ABORT_COUNT       = 24

# ----------------------------------------------------------------------------
# Memory windows, tone k at base + 4k
# ----------------------------------------------------------------------------
LOAD_ACTIVE    = 0x1000
LOAD_SHADOW    = 0x1400
LIMITS         = 0x1800
SNR            = 0x1C00
INCREMENT      = 0x2000
TAP            = 0x2400
ERROR_POWER    = 0x2800
DECISION_POWER = 0x2C00

WINDOW_WIDE = (TAP, ERROR_POWER, DECISION_POWER)
WINDOW_READ_ONLY = (SNR, INCREMENT, ERROR_POWER, DECISION_POWER)


def window(address):
    """Window number (address bits 13:10) of a memory address, else None."""
    if address & 0xC000 or not 4 <= (address >> 10) & 15 <= 11:
        return None
    return (address >> 10) & 15


def reset_value(address):
    for _, where, value, _ in READ_WRITE:
        if where == address:
            return value
    return ID_VALUE if address == ID else 0


def stored(address, data):
    """Value that a write of 'data' leaves in a RW register."""
    for _, where, _, mask in READ_WRITE:
        if where == address:
            value = data & mask
            if address == SAMPLE_OFFSET:
                value = min(value, 543)
            if address == BIT_TARGET:
                value = min(value, 1792)
            return value
    raise KeyError(hex(address))
