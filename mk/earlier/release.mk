# An earlier release is built from its own commit, in a clone of this
# repository under the build folder, by that commit's own make. Its layouts
# are those of its release run, since the files are the same.
RELEASE_COMMIT_1.0 := a04528a0b939a77ecec34d2390df60eed65f64f5
RELEASE_COMMIT_1.1 := 95c98b5a8af3e53f38be8edab4510d40b882a9ff
RELEASE_COMMIT_1.2 := 6b8752dc2d1b70d6e97876ec73d0db03fe99d5a8
RELEASE_COMMIT_1.3 := a66ec11314754235583a8d77dc2d6ec3a03cf4fe
RELEASE_COMMIT := $(RELEASE_COMMIT_$(RELEASE))

# A release run records its figures in runs/signoff.csv, which is committed
# after it, and sign-off's record check holds a later run to them within 2%.
# The tree therefore takes that file from the commit that recorded the run.
RELEASE_RECORD_1.0 := 22578a66a596a5ddca765987df96c370fe91a200
RELEASE_RECORD_1.1 := 08565188df84a02dcf63aac164ba97f9d71a42f7
RELEASE_RECORD_1.2 := a297dcee8fcc5b4c2a523e4cb8de619e74f62d37
RELEASE_RECORD_1.3 := b8d622a40dc495382e4d33f97b80f2ca6001c83f
RELEASE_RECORD := $(RELEASE_RECORD_$(RELEASE))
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
	git -C $(@D) checkout -q $(RELEASE_RECORD) -- runs/signoff.csv
	echo $(RELEASE_COMMIT) > $@

$(RELEASE_GOALS): $(RELEASE_TREE)/.commit
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = $(RELEASE_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) $@
