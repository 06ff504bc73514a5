# Nueces-ANC build: each level's flow rules live beside its flow settings.

include flow/common.mk
include flow/anc_partition/rules.mk
include flow/anc_core/rules.mk
include flow/scan.mk
