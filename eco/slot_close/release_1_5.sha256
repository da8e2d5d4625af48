# release 1.5's rtl/ at 7287b97, written by make release-1-5-sums
c47d6649fd5ea56f28b5ac1cffc1824c59d8596057025d627bfa3b02f3b2b9eb  rtl/sgc_acc_ram.sv
9a083d0117d7a9dedbe7bb4a7abbe8b7148037e8bd6be3394db70b5a37f61590  rtl/sgc_clock_gate.sv
236d469d078c9ed4c09de4a0aa1fedd1c9282d3e9b614181326ce2074383f61d  rtl/sgc_codec.sv
2a6fb5b59ed22ec1928361934f96f5398b1ebc2b7b02481cc4e38b2352036ba1  rtl/sgc_codec_aligner.sv
668353ed231ad197449683767ae205fa441c4b0734a69cfa55c6ae17423b0962  rtl/sgc_codec_decout.sv
1aae3f20f3cb5d65909c01aa2fc6d618ffc38bcc9125c2fdd80ba34650210a5b  rtl/sgc_codec_delta.sv
2846979aa6571105fdb3a198158e0ec5263f26800b5346b1aa41f81b58c3856b  rtl/sgc_codec_encoder.sv
fc51e4fb83b4b747f62d7d4dd932f78bd9d87baac80790d56b1e2b66aa78bf98  rtl/sgc_codec_ingress.sv
041c794e19806fb7ed6c11a280d13581d6dc67f709a3e105601a02d7648024d3  rtl/sgc_codec_packer.sv
12f68bb3b3fbcaec14816d48c7559c07fd5e3849b9fb331a6aaa0a6037147cc6  rtl/sgc_codec_parser.sv
59417db2ef4fb29e9aa9795c5f1f41049c0ef03b5b75819cdb4c0ffc5489936c  rtl/sgc_codec_regs.sv
71675d516011a5bea16c5ec30c6714aada6d4b510703322b02686fd68c32173f  rtl/sgc_codec_scatter.sv
8ba100dbebef17ddeede9743be2cd7647c418497458c8b8e4a2bcf3ef39690fc  rtl/sgc_codec_skid.sv
5fab7a9314fbcd110c59762b7fa2237f8150b32ac58ba7e1e93bb5348b5e5ab9  rtl/sgc_handshake.sv
40cdbbbe34abc548bf3f3d1032d733846cde364673158e16f153bb238b39ae4e  rtl/sgc_lane.sv
1676b81dea11b2e15f6f94aff4b5c45c040d264eb679268a983fbf4baaa73280  rtl/sgc_lane_accum.sv
1682aaf2cf2f15973ebad0cc88e608d330004f28c03085bf84a2820e5d256a3d  rtl/sgc_lane_add.sv
f793103db4a7ce4a26cbe8bd16e9c97819ed2d6cbfcd0e259e2428729bd8c21d  rtl/sgc_lane_align.sv
2a35f385abca0b74946a964cf9db26c8a247d8235c1e5af2fdc05e230fa42991  rtl/sgc_lane_counter.sv
991e6183180d71ec1f843e4fd8d1ecbcb34f67c5916c8309370137adb8d165b3  rtl/sgc_lane_error.sv
186cc3c49f6a61332bdf4b826dc41f6c0a710f1e4fa4d42c02c476874883d06f  rtl/sgc_lane_input.sv
e713ab749754573c65816de552b10094e450aabd985b0fd8e9e0a5b548f7e874  rtl/sgc_lane_issue.sv
6e595b6878c1cfbc21f7f28bcd62ae3238e115732fcf93483c320a66e2b1118b  rtl/sgc_lane_narrow.sv
67357aed767b301fd5b383cf891639d1807f8769ae1be18317a310d80d40486d  rtl/sgc_lane_output.sv
15b80e21d7bd99a0e8cb3430126af8428464a2e093ce47d4fd56fdde23d9757f  rtl/sgc_lane_random.sv
949f8f1fe4eaae589fa43a24ed9defec79c0b1fe8c274ee269efbe1a8e69bd04  rtl/sgc_lane_regs.sv
50585ff3cafd03f31f5f68785b84c04cd8f3096e01399178a9d6835759086c60  rtl/sgc_lane_requant.sv
9a847b1fad5959011c53dba3eef6a7402962a5eef9f10e6dcda39361d1e68aa8  rtl/sgc_lane_residual.sv
dd0fb9235201f670d63f0cd3bb915c9fad416c497aae1cc7deccecee5e947441  rtl/sgc_lane_round.sv
10aa4d89eab3478832197781e0ceee23b0c8af2bae557cd778820c263a0b33b8  rtl/sgc_pkg.sv
2044bde47e5ee28b6f974ddb22e4ea49d323b03ae713ce251c344f4a16efe19a  rtl/sgc_res_ram.sv
2f7e42edfdee726ec44c90ccbfe4db9a1c197631f40a48dbe6766addcd7cc6cb  rtl/sgc_reset_sync.sv
de579aad55cb809a301d6106d714ca95a7107462d2fad4e5709cb08dae116c70  rtl/sgc_ring_node.sv
9b2eead5af522a3109d0c91779fc6e6f8fcb224d761e8bd969bc7c571740a94c  rtl/sgc_skid_ram.sv
21f1fc57bf6f324de02ec845d0ec7999cb930aaf39647ce9285aede13e95c603  rtl/sgc_sync.sv
9df1ece798a4e6325fa020c77b975eb9418124ee47eb45f3229cdaa9dc1a1736  rtl/sgc_top.sv
2330e26483403a30ca038d5b13e7c69a6ef3596f62c938c3265ca6df5e3836db  rtl/sgc_top_admit.sv
b874d473a415bee479242b6031a052ac395b859ebe61380cd9212cad78dcfdce  rtl/sgc_top_collect.sv
f01c00948a6becc23800b40e1d374be5114fc0f8f29d6b1657ace5dd01cfecae  rtl/sgc_top_dispatch.sv
ddaeaf12dc45bd55c1ba5e20366ae146e0646e60e470e9488098139d04e50c9b  rtl/sgc_top_egress.sv
49ace944d95ef73960490f27c38d7f43db61c01f7bff607f154a99fb7c4505e6  rtl/sgc_top_hub.sv
2f82dc70b8e420b4b5404d47bfa1d2f4d029436c02b3a0c2ce9c115c2c49c728  rtl/sgc_top_ingress.sv
9d553f46b283fed5920c7f91d3af1e837b86502f00914de9952a612b6b0a7ee9  rtl/sgc_top_pkg.sv
5437429da91782a478fc033e100d21bf8491c624fc574b1720b84d6aa6214657  rtl/sgc_top_regs.sv
55366f05f8624e1ce9151b0cfb4f9eec5bdab192be195144a0a5fca82611bd41  rtl/sgc_top_tracker.sv
9f23980ab1560bbfe7f614b0a70d6ed2d252b256fdb583918967501543a76ebb  rtl/sgc_tracker_ram.sv
