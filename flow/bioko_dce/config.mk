# top settings for the Makefile
MACROS_bioko_dce := fakeram7_128x64 fakeram7_64x28
# the functional mode drives the flow
SDC_bioko_dce := constraints/bioko_dce.func.sdc
# the stage of the partition that the top takes its abstract from
DE_ABSTRACT_STAGE ?= 3_place
