b7b8d3c9675c7419797c83f1ecb47d52  results/asap7/bch_decoder/base/1_2_yosys.v
ec61ac8c5c2cdfea014828816626e87a  results/asap7/bch_decoder/base/2_floorplan.odb
88e4c1923a2541de89efbb8475e20226  results/asap7/bch_decoder/base/3_place.odb
ce0b0c6883db45e94351ec72b670f73d  results/asap7/bch_decoder/base/4_cts.odb
634ed6d4b974a2558322900d6d7c4b18  results/asap7/bch_decoder/base/5_1_grt.odb
38226be7aec80ce4f2ba4617aeb64245  results/asap7/bch_decoder/base/5_route.odb
95c4590faa9cd23e5a60897ffc271907  results/asap7/bch_decoder/eco/6_final.odb
82a2fbc8a39f574f5d557cff5c51a946  results/asap7/bch_decoder/eco/6_final.v
