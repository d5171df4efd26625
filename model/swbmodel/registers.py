"""Register addresses and fields of the host interface."""

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
IRQ_STATUS = 0x0003
IRQ_ENABLE = 0x0004
EDAC_CORRECTED = 0x0010
EDAC_UNCORRECTABLE = 0x0011
SCRUB_PASSES = 0x0012
SCRUB_POSITION = 0x0013
BUFFER_CORRECTED = 0x0014
BUFFER_UNCORRECTABLE = 0x0015
FIX_DROPPED = 0x0016
LOG_COUNT = 0x0018
LOG_ENTRY = 0x0019
LOG_DETAIL = 0x001A
LOG_POP = 0x001B
MB_ADDR = 0x0020
MB_DATA_LO = 0x0021
MB_DATA_HI = 0x0022
MB_CONTROL = 0x0023

REMAP_CONTROL = 0x0030
REMAP_POLICY = 0x0031
REMAP_STATUS = 0x0032
REMAP_LOG_LOST = 0x0033
REMAP_ENTRY = 0x0040

REMAP_ENABLE = 1 << 0
REMAP_RELEASE = 1 << 1

ID_VARIANT_A = 0x53574241
ID_VARIANT_B = 0x53574242

CONTROL_SOFT_RESET = 1 << 0
CONTROL_SCRUB_DISABLE = 1 << 1

STATUS_INITIALISED = 1 << 0
STATUS_PLL1_LOCKED = 1 << 1
STATUS_PLL2_LOCKED = 1 << 2

LOG_DEPTH = 16
LOG_OVERFLOW = 1 << 31
LOG_KIND_CORRECTED = 1
LOG_KIND_UNCORRECTABLE = 2
LOG_KIND_DROPPED = 3

LINK_CONTROL = 0x0
LINK_STATUS = 0x1
LINK_ERRORS = 0x2
PORT_ADDRESS = 0x3
WINDOW_BASE = 0x4
WINDOW_LIMIT = 0x5
PORT_PACKETS = 0x6
PORT_ERRORS = 0x7

# Downlinks of variant B
DL_CONTROL = 0x0
DL_STATUS = 0x1
DL_BASE = 0x2
DL_LENGTH = 0x3
DL_FRAMES = 0x4

# SPI status byte
SPI_STATUS_FIXED = 0x80
SPI_NOT_READY = 1 << 5
SPI_NOT_ACKNOWLEDGED = 1 << 4
SPI_MET_RESET = 1 << 3
SPI_IRQ_PENDING = 1 << 2


def link_register(link, offset):
    """Address of a per-link register."""
    return 0x0100 + 0x10 * link + offset


def downlink_register(downlink, offset):
    """Address of a register of downlink ``downlink`` (0 or 1, variant B)."""
    return 0x0200 + 0x10 * downlink + offset


def split_link_register(address):
    """(link, offset) of a per-link register address, or None."""
    if 0x0100 <= address < 0x0180 and address & 0xF <= PORT_ERRORS:
        return (address - 0x0100) >> 4, address & 0xF
    return None


def log_entry_word(address, syndrome, kind):
    return address & 0xFFFFF | (syndrome & 0xFF) << 20 | kind << 28


def log_detail_word(requester, slots):
    return requester & 0x1F | (slots & 0xFF) << 8
