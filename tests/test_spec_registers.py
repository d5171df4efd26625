import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import registers as reg  # noqa: E402

INTERFACE = ROOT / "doc" / "interface.rst"


def section(title):
    text = INTERFACE.read_text()
    start = text.index(title + "\n" + "-" * len(title) + "\n")
    following = re.search(r"\n[^\n]+\n-{4,}\n", text[start + 2 * len(title) + 2:])
    end = start + 2 * len(title) + 2 + following.start() if following else len(text)
    return text[start:end]


def documented_registers():
    text = section("Register map")
    rows = re.findall(r"^   \* - (0x[0-9A-Fa-f]{4})( \+ 0x10 i)?\n     - ``(\w+)(?:\(i\))?``\n"
                      r"     - ([RW/1C]+)\n     -(.*)\n", text, re.M)
    listed = len(re.findall(r"^   \* - 0x", text, re.M))
    assert listed > 20 and len(rows) == listed, "register table of the interface note not read in full"
    return [(int(address, 16), bool(per_link), name, access, reset.strip())
            for address, per_link, name, access, reset in rows]


def test_register_addresses_match_the_interface_note():
    for address, per_link, name, _, _ in documented_registers():
        assert hasattr(reg, name), f"{name} missing from the model"
        if per_link:
            assert reg.link_register(0, getattr(reg, name)) == address, name
            assert reg.link_register(7, getattr(reg, name)) == address + 0x70, name
            assert reg.split_link_register(address + 0x50) == (5, getattr(reg, name)), name
        else:
            assert getattr(reg, name) == address, name


def test_register_table_is_read_completely():
    names = [name for _, _, name, _, _ in documented_registers()]
    assert len(names) == len(set(names))
    for name in ("ID", "CONTROL", "LOG_POP", "MB_CONTROL", "LINK_CONTROL", "PORT_ERRORS"):
        assert name in names


def test_identity_and_control_fields():
    assert (reg.ID_VARIANT_A, reg.ID_VARIANT_B) == (0x53574241, 0x53574242)
    assert (reg.CONTROL_SOFT_RESET, reg.CONTROL_SCRUB_DISABLE) == (1 << 0, 1 << 1)
    assert (reg.STATUS_INITIALISED, reg.STATUS_PLL1_LOCKED, reg.STATUS_PLL2_LOCKED) == \
        (1 << 0, 1 << 1, 1 << 2)


def test_log_words_follow_the_documented_fields():
    assert reg.log_entry_word(0xABCDE, 0x5A, 2) == 0xABCDE | 0x5A << 20 | 2 << 28
    assert reg.log_entry_word(0xFFFFF, 0xFF, 3) == 0x3FFFFFFF
    assert reg.log_detail_word(18, 0x81) == 18 | 0x81 << 8
    assert (reg.LOG_KIND_CORRECTED, reg.LOG_KIND_UNCORRECTABLE, reg.LOG_KIND_DROPPED) == (1, 2, 3)
    assert reg.LOG_OVERFLOW == 1 << 31
    assert reg.LOG_DEPTH == 16


def test_spi_status_bits():
    assert reg.SPI_STATUS_FIXED == 0x80
    assert (reg.SPI_NOT_READY, reg.SPI_NOT_ACKNOWLEDGED, reg.SPI_MET_RESET,
            reg.SPI_IRQ_PENDING) == (1 << 5, 1 << 4, 1 << 3, 1 << 2)
