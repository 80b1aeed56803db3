# ==============================================================================
# base.txt : release 1.3 final layouts that the revision starts from
# ==============================================================================
# level          SHA-256 of final.def
floe_tile        f739ef7cea393242c20691f30732fdb12536ee3a72559fb9652cfdf74c08da7b
floe_cluster     ae52462d241d69cd2dfdebd486d6afca7d309b5029a6670700b5edaab9efb815
