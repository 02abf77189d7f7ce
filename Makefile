# ------------------------------------------------------------------
# Makefile    Lyndon-XCOR build targets
# ------------------------------------------------------------------

include flow/flow.mk
include ci.mk
include handoff.mk
-include eco/*.mk
