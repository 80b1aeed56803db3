# ==============================================================================
# xor_allowed.txt : frozen layers that a metal revision may change
# ==============================================================================
# level          layer  reason
