# ============================================================================
# wrong_stall_rule.py    Stall rule one row too late
# ============================================================================

REPLACES = "stall_allows"


def stall_allows(row, next_image_row):
    return row <= next_image_row + 305
