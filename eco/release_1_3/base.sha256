# final layouts of release 1.2 as its release run built them (commit 6b8752d);
# the GDS digests are taken with the write times zeroed (scripts/gds_digest.py)
def 5214de04587b07299bb1856ef57d6689a285b8af1fde0bc5fd23180bd1875d1f build/layout/charoite_qrd_eco/final.def
def 0f5a5202fd9c5d8e84236dad9ed615ad63f13d846912b9176533ec34991472f2 build/layout/qrd_partition/final.def
gds 354d9f9e0957fb761b6df2f71b7dee962866128ab28ad1c79431f8b078ba43bd build/layout/charoite_qrd_eco/final.gds
gds f46b8b5831949cb864090762c92183093e581d6b2375a5e90240b0f8b704816b build/layout/qrd_partition/final.gds
