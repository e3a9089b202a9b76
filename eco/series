# The patches that make applies, in this order, to a copy of rtl/ and tb/
eco/rtl.patch
eco/tb.patch
eco/busy_rtl.patch
eco/busy_tb.patch
eco/bridge_rtl.patch
eco/bridge_tb.patch
eco/pending_status_tb.patch
eco/core_reset_rtl.patch
eco/core_reset_tb.patch
