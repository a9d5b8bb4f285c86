# ----------------------------------------------------------------------------
# oam.py : table message and swap deadline of the OAM link
# ----------------------------------------------------------------------------
HEADER = 0x4C54
MESSAGE_WORDS = 259


def swap_symbol(symbol_count, swap_lead, swap_margin):
    """S = C + L + M, modulo 2^16, chosen when the header is written."""
    return (symbol_count + swap_lead + swap_margin) & 0xFFFF


# S may lie at most this many symbols ahead of C
SWAP_AHEAD_LIMIT = 32759


def committed(swap, swap_lead, symbol_count):
    """Deadline test: (S - L - C) modulo 2^16, signed, is at least 2, and
    (S - C) modulo 2^16 is at most SWAP_AHEAD_LIMIT."""
    difference = (swap - swap_lead - symbol_count) & 0xFFFF
    if difference >= 0x8000:
        difference -= 0x10000
    ahead = (swap - symbol_count) & 0xFFFF
    return difference >= 2 and ahead <= SWAP_AHEAD_LIMIT


def message(entries, swap, late=False):
    """The 259 words: header, 256 entries, S, check word."""
    words = [HEADER] + [int(e) & 0xFFFF for e in entries] + [swap & 0xFFFF]
    assert len(words) == MESSAGE_WORDS - 1
    check = sum(words) & 0xFFFF
    if late:
        check ^= 0xFFFF
    return words + [check]


def check_matches(words):
    """Far-end test of a received message."""
    return len(words) == MESSAGE_WORDS and (sum(words[:-1]) & 0xFFFF) == words[-1]


def swap_reached(frame, swap):
    """The swap happens at the first frame F with (F - S) mod 2^16 below 2^15."""
    return ((frame - swap) & 0xFFFF) < 0x8000
