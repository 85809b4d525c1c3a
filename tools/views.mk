# one script in a session of the layout tool: $(call layout_script,script,log,environment)
# A failed session shows the end of its log.
define layout_script
$(3) $(PNR_EXE) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
