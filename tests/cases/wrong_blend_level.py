# ============================================================================
# wrong_blend_level.py    Blend weighted from the wrong row
# ============================================================================

REPLACES = "blend_level"


def blend_level(a, b, phase):
    return 16 * b + (a - b) * phase
