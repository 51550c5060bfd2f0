# Stand-in make steps for the test of scripts/make_signoff.sh: every target
# passes, except the one named by FAIL_STEP.
%:
	@if [ "$@" = "$(FAIL_STEP)" ]; then echo "stand-in step $@ fails"; exit 1; fi
	@echo "stand-in step $@"
