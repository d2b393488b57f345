# An earlier release is built from its own commit, in a clone of this
# repository under the build folder, by that commit's own make. Its layouts
# are those of its release run, since the files are the same.
RELEASE_COMMIT_1.0 := a04528a0b939a77ecec34d2390df60eed65f64f5
RELEASE_COMMIT_1.1 := 95c98b5a8af3e53f38be8edab4510d40b882a9ff
RELEASE_COMMIT_1.2 := 6b8752dc2d1b70d6e97876ec73d0db03fe99d5a8
RELEASE_COMMIT_1.3 := a66ec11314754235583a8d77dc2d6ec3a03cf4fe
RELEASE_COMMIT := $(RELEASE_COMMIT_$(RELEASE))
ifeq ($(RELEASE_COMMIT),)
$(error release $(RELEASE) is unknown; the releases are 1.0 to 1.3, and the tree builds $(CURRENT_RELEASE))
endif

BUILD ?= build
RELEASE_TREE := $(BUILD)/release_$(RELEASE)
RELEASE_GOALS := $(or $(MAKECMDGOALS),signoff)

.PHONY: $(RELEASE_GOALS)

$(RELEASE_TREE)/.commit:
	rm -rf $(@D)
	git clone -q --no-checkout . $(@D)
	git -C $(@D) checkout -q --detach $(RELEASE_COMMIT)
	echo $(RELEASE_COMMIT) > $@

$(RELEASE_GOALS): $(RELEASE_TREE)/.commit
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = $(RELEASE_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) $@
