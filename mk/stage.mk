# Flow stages keyed by content

# Run a stage unless the hash of its inputs, settings and previous stage is unchanged
# A stage is redone when the content of an input changes, not its date. The
# key of the previous stage is part of the hash, so a change runs every later
# stage again.
# $(1) stage, $(2) inputs, $(3) previous stage, $(4) commands, $(5) key folder,
# $(6) log folder, $(7) flow settings
define flow-stage
	@mkdir -p $(5) $(6)
	@key=$$( { cat $(5)/$(3) 2>/dev/null; cat $(2); echo "$(7)"; } | sha256sum | cut -c1-16 ); \
	if [ "$$(cat $(5)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged ($$key), skipped"; \
	else \
	  rm -f $(5)/$(1); \
	  echo "$(1): running ($$key), log in $(6)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(6)/$(1).log 2>&1; then \
	    tail -30 $(6)/$(1).log; \
	    echo "$(1): FAILED after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	  echo "$$key" > $(5)/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef
