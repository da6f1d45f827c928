# Base layers that ECO 2 starts from: sha256 of the COMPONENTS section of
# each ECO 1 level's final.def as signed off for release 1.2, from make's START_DIGEST
hpu_base_eco1 be1a234ab30a54d557d64dcd4805824a7dfe3d11292b7e22a922e407d8b4e157
hpu_final_eco1 60bef31f1d08d79601eaf1129690b041077ae8271b2cf8c7fc17002771b020a4
