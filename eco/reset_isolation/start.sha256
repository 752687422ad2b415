1bb2734b87d94848378ca78b8055fd5362c5e93661abf67f80f419311355f53b  build/rcm_slice/out/rcm_slice.def
8cbedb12beab6aef36699de67e5dc7fb0cad247c076ef2e9f4d6f35f1ae53e74  build/rcm_slice/out/rcm_slice.v
701d5650f56260a4830dcffe4ea2c5bcab601b846209a23915b4d438bcd16580  build/rcm_top/out/rcm_top.def
ee4485e85fced05f2fa0418ea93aeb9ddf3d81a6a5897e31be97637e58ab42cb  build/rcm_top/out/rcm_top.v
0a5a21dc1ffb0079b76e879b5390c5c860dbaf8dc70afb5cc75dca78278f5aa2  build/rcm_top/flow/results/asap7/rcm_top/base/6_final.odb
