# Base layers that ECO 2 starts from: sha256 of the COMPONENTS section of
# each ECO 1 level's final.def as signed off for release 1.2, from make's START_DIGEST
hpu_base_eco1 be1a234ab30a54d557d64dcd4805824a7dfe3d11292b7e22a922e407d8b4e157
hpu_final_eco1 444ee109c91bd6b8f26c94cbda5f7b4155abaa6a3c5e27a4e18b2f0ec6d664c9
