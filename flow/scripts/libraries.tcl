set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set rams {fakeram_256x64 fakeram_32x46 fakeram7_64x28}
source $platform/liberty_suppressions.tcl

# slow and fast corners
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  foreach ram $rams {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
}
