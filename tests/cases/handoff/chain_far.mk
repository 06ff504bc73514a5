# Bad input for the chain check: the second copy 1 mm east of the pitch that the integration notes
# give, so that each stream link is about 1 mm long and setup at SS must fail
HANDOFF_CHAIN_PITCH := 1550
HANDOFF_CHAIN_WORK = $(HANDOFF_WORK)/bad/chain
