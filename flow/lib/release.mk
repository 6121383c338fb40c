# Release 1.0 layouts, rebuilt from their own commit
# The current RTL is release 1.0's, so both levels are signed off on the
# released layouts. They are rebuilt from the sources of release 1.0 taken
# out of git, with that release's flow and thread counts (tile 8, views 4,
# top 8). Their make keeps its own stamps in BASE_BUILD.

RELEASE_COMMIT := 48d03ebc482d25f58fc9f92e9bff628378335aa8
BASE_DIR    := build/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_BUILD  := $(BASE_DIR)/build
BASE_TILE_RESULTS := $(BASE_BUILD)/tile/results
BASE_TOP_RESULTS  := $(BASE_BUILD)/top/results
BASE_MAKE = $(MAKE) --no-print-directory -C $(BASE_SOURCE)

# Sources of the release
# The tree is taken out again only when the commit changes, so that the
# rebuilt layouts and their stamps stay.
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(BASE_DIR)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_COMMIT)" ]; then \
	  git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || \
	    { echo "release commit $(RELEASE_COMMIT) is not in this clone's history"; exit 1; }; \
	  rm -rf $(BASE_SOURCE); mkdir -p $(BASE_SOURCE) $(BASE_BUILD); \
	  git archive $(RELEASE_COMMIT) | tar -x -C $(BASE_SOURCE) || exit 1; \
	  ln -s ../build $(BASE_SOURCE)/build; \
	  echo $(RELEASE_COMMIT) > $@; \
	fi

.PHONY: base-tile base-top
base-tile: $(BASE_DIR)/commit
	$(BASE_MAKE) tile-final NUM_CORES=8
	$(BASE_MAKE) tile-views NUM_CORES=4

base-top: $(BASE_DIR)/commit
	@test -f $(BASE_TILE_RESULTS)/recombiner_tile_slow.lib || { echo "no release tile views: make base-tile first"; exit 1; }
	$(BASE_MAKE) top-final TOP_CORES=8
