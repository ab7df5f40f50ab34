# ============================================================================
# wrong_flag_clear.py    Flag clear that wins over a set
# ============================================================================

REPLACES = "next_flag"


def next_flag(flag, set_now, clear_now):
    return int((bool(set_now) or bool(flag)) and not clear_now)
