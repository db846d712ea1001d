# Cabourg-CRE

include flow/flow.mk
