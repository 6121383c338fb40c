# Shared make pieces for every hardened level

FLOW_LIB := $(abspath flow/lib)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# Stage stamps
# $(call stamp,FILE,INPUT FILES,SETTINGS) rewrites FILE only when the hash of
# the inputs or the settings string changes. A stage depends on its stamp, so
# it reruns on content and never on file dates alone. Comment lines of Tcl,
# SDC and make files are left out of the hash.
define stamp
@mkdir -p $(dir $(1))
@for file in $(sort $(2)); do \
  case $$file in \
    *.tcl|*.sdc|*.mk) printf '%s ' $$file; sed -e '/^[[:space:]]*#/d' $$file | sha256sum ;; \
    *) sha256sum $$file ;; \
  esac; \
done > $(1).new
@echo '$(3)' >> $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:
