include tools/tools.mk
include flow/demod.mk
include flow/chip.mk
include signoff.mk
include flow/handoff.mk

.PHONY: all
all: demod-place

# The reference model's estimate survey on random noise-free bursts (runs, Estimate survey). Not part of CI; it takes
# about a minute with eight jobs.
.PHONY: estimate-survey
estimate-survey:
	OMP_NUM_THREADS=1 $(PYTHON) -m model.survey --jobs 8 --commit $$(git rev-parse --short HEAD) > runs/estimate_survey.rst

# Where the estimates hold the interface's tolerances: by amplitude, by the discriminator's terms, with an echo and
# after a loud burst (runs, Tolerance survey). Not part of CI; it takes about seven minutes with six jobs.
.PHONY: tolerance-survey
tolerance-survey:
	OMP_NUM_THREADS=1 $(PYTHON) -m model.tolerance_survey --jobs 6 --commit $$(git rev-parse --short HEAD) > runs/tolerance_survey.rst
