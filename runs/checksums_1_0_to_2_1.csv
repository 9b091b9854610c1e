# written by scripts/stage_checksums.py: releases 1.0, 1.1, 2.0 and 2.1 from the build of run r20 (commit 5dab05d)
file,sha256
mxq_slice/synth/mxq_slice.v,4f838004584f1ae1d26b29dfea79323e038751158f2a35fb514b53ff8e794f82
mxq_slice/floorplan/mxq_slice.def,d482fd47dbec5e2bb8ec1f14da6f1771ff1d10282b93cd23667ae18c034d84d1
mxq_slice/floorplan/mxq_slice.odb,6e5a55868e1beb1576fa7803e12a18962bf65c51cb3762041f2c87d4aaa8962d
mxq_slice/place/mxq_slice.def,aa1b611dd3b4a49480ec312e02bffe7053dc8fe9d7a2583a7500223a2e564269
mxq_slice/place/mxq_slice.odb,3c6b6d2b2413a9b628ff71bbfb3774f897300885c367a60ed0a43933d62e3a7a
mxq_slice/cts/mxq_slice.def,dc506cf2042528b6519d346ad00271745cee3da35d4dd3bce8b0cbb95121d336
mxq_slice/cts/mxq_slice.odb,be1fddae0bd8038f9c16efadb9266105c52f86e5107081e8071aae72d55f02c9
mxq_slice/route/mxq_slice.def,671fcdd67ed4df34700dc87759ff4276536ac50944bbd2452abe0fa07068e056
mxq_slice/route/mxq_slice.odb,62a706ae32b8bbcefbff6498cbb25a2addafd43b503c3a70b5bde3434e6bf087
mxq_slice/finish/mxq_slice.def,3546b2b81cd31eac425f32ee5a1d41ee7cdc32d62cd249366586f50a957c743a
mxq_slice/finish/mxq_slice.gds,beda36961779bc8d2161d5e6ea09c79eb64f5d8103377d2b7ed4f075f548e029
mxq_slice/finish/mxq_slice.odb,6daddc5045e4d6b4dc4107b78c649e68079c6459bdc40fa8618cf214aea5bc43
mxq_slice/finish/mxq_slice.spef,eb4d718b8df6530856da93cb35519813dadf0375e16ee59e0c03d83ced468e16
mxq_slice/finish/mxq_slice.v,9a090bbe31a962b1d76bef889771a252b2a3cc8c63a485972539f2eab61570dc
mxq_slice/views/mxq_slice.lef,e2160c393e93afceff95aa2b594e59a4c25f018caaf9e22597b4aba0bcad5a66
mxq_slice/views/mxq_slice_fast.lib,7e0f19c423074fa083e383e1ac53e7f96fa4b9a22bd680eaa2f53eab1ec849dc
mxq_slice/views/mxq_slice_slow.lib,5ce743ad5df8cf3c180ef2ee86e519086a35b463af3bbdb167e049399ad11926
mxq_slice/views/mxq_slice_typical.lib,538cd302d0ec4d7e0996f1e6ec197d55ad37edf0e49cf5b4a77a06f4d1f77659
rona_mxq/synth/rona_mxq.v,2ba1c1b89d9ddab5d5520f9d4a5a4108f58b1ca4ef01673b50b688fcbc656d9d
rona_mxq/floorplan/rona_mxq.def,ff404cdcfa590eafef7222d78cacc64ec1cfd41e2561bb60d9174da7f24b2e44
rona_mxq/floorplan/rona_mxq.odb,1be2399eb17a6f5613cfb0d61e5311b6b6a5a18f2dc4fc52731193920cb28f1f
rona_mxq/place/rona_mxq.def,6b7d4fb0d330c246c8ce6d0aadd93d6034da4db8be70fcf915ee7be5c157669c
rona_mxq/place/rona_mxq.odb,21fd6fc8d5ba0cf6c154174326cb1ae30d36fc486c09571eb19720795bd51bc3
rona_mxq/cts/rona_mxq.def,133ebf57835b5718fe861a0e38ecdac769898c93ab806f9b8a88c95775ba364d
rona_mxq/cts/rona_mxq.odb,1d76a9d62e64dad3de95318dfea51128b81fbc425a072c632bb945f6e9b157d3
rona_mxq/route/rona_mxq.def,0c641cf7c0514edd3028e2911708a143566cc4ecf5742707134c2c1efd0b443f
rona_mxq/route/rona_mxq.odb,9c787d3aa61751dd74c4fd3fb76e202011200287e4a4c8468c966df71ad8706b
rona_mxq/eco/rona_mxq.def,de4ca1700abd8e95121824530af0e5e4de3716787c2f3f0303e9ba5b5ce769c7
rona_mxq/eco/rona_mxq.odb,b2bf8051c2fa4c56ac893b701370cf305b2000faf81676ebc2d3bbce2d3eb09f
rona_mxq/eco/rona_mxq.spef,cd81c1cfa974c768ec55b78e84f0b30f0a3e9453126b256ebcba65472e05fc49
rona_mxq/finish/rona_mxq.def,cb23683aed6bba7ccc4c13b02aa63212c1ec8a2cdf786e5fe247ba466d1ae2a3
rona_mxq/finish/rona_mxq.gds,fa4929091fd653076f4b0a2c9f35cd6e9d9e1e9c5c21811a55d130b0ec2e522e
rona_mxq/finish/rona_mxq.odb,4f8ad5440a82cf0ef554e68f53367f834b1ebf2a1a0e35b21d51d8c4c3151fe5
rona_mxq/finish/rona_mxq.spef,07107f509570d80147dba40d28b3f2f30d68d206c8eb07ad52a191c2236dfca2
rona_mxq/finish/rona_mxq.v,d8b59561cc5b9cbff166ae62ca25040abf0fc55c93acb6e3bc7f0afee38958c8
eco1/mxq_slice/synth/mxq_slice.v,f7590c67b5140bd9cd1eebf145b89195924791099165a1c70cad50e0a5b8ef7c
eco1/mxq_slice/eco/mxq_slice.def,0816ff144cf82df1fa2dde90612e252cc166937b39863258a7697ad9b2427249
eco1/mxq_slice/eco/mxq_slice.odb,5c2a411da6e5600a18a4167446bddf48d7c87644f04353e562aa1d8838dd54b0
eco1/mxq_slice/eco/mxq_slice.spef,3dd6196f034743f49ae0ba81fe31832be8606c607a694ee7a7c5c9e810eebd99
eco1/mxq_slice/eco/patched_scan.v,1f8d7b723252dc595fa09b977c3871e6e59496dc4e48fa298623e0ac083f4a79
eco1/mxq_slice/eco/released.v,9a090bbe31a962b1d76bef889771a252b2a3cc8c63a485972539f2eab61570dc
eco1/mxq_slice/finish/mxq_slice.def,0816ff144cf82df1fa2dde90612e252cc166937b39863258a7697ad9b2427249
eco1/mxq_slice/finish/mxq_slice.gds,fc07d603a38434db68534768b463adbdf1dcc21bbeb4cbe60279cf4088d9130f
eco1/mxq_slice/finish/mxq_slice.odb,8d234abf67f499132eef2b6ecae5e82ee490ef2b82f76bef0191bd2532785a53
eco1/mxq_slice/finish/mxq_slice.spef,bbd48c8b65a05bdc003b163bdf7a3f5bff90f5cecbf3544bdae65918e1604e73
eco1/mxq_slice/finish/mxq_slice.v,4666d96504f681a724475fa239399fd0296c2dd4930c6f9dcec8765a3bc0ead3
eco1/mxq_slice/views/mxq_slice.lef,e2160c393e93afceff95aa2b594e59a4c25f018caaf9e22597b4aba0bcad5a66
eco1/mxq_slice/views/mxq_slice_fast.lib,2fdc1b1587b9ed7b8a678bfbe11e9766f2e9c01d1bbb9c7ddc1ee1fc7be4fd5d
eco1/mxq_slice/views/mxq_slice_slow.lib,3bd2c6435f80c5458bf0db91e72c8aba0d5c6a6c09cd5021b07b3ab8ef605746
eco1/mxq_slice/views/mxq_slice_typical.lib,63c7323643fe053656abf5e52f711f3f8b8dc7a215b57238c266bd66f259ceba
eco1/rona_mxq/finish/rona_mxq.def,cb23683aed6bba7ccc4c13b02aa63212c1ec8a2cdf786e5fe247ba466d1ae2a3
eco1/rona_mxq/finish/rona_mxq.gds,fcc7fa8bd575a7e3a5307b933b68b73d1c0dc7945075410c44af0faa62def4d2
eco1/rona_mxq/finish/rona_mxq.odb,9849552202632b25a58b25608a0ee3956d5a7c89deaad22b475275545d4515c6
eco1/rona_mxq/finish/rona_mxq.spef,07107f509570d80147dba40d28b3f2f30d68d206c8eb07ad52a191c2236dfca2
eco1/rona_mxq/finish/rona_mxq.v,d8b59561cc5b9cbff166ae62ca25040abf0fc55c93acb6e3bc7f0afee38958c8
g1200/mxq_slice/synth/mxq_slice.v,a6aeac52e66419f014190317e78cd8c4c211474d19f2acc3b5e994c2ea9f6137
g1200/mxq_slice/floorplan/mxq_slice.def,05f2929de7b4f06c7b0b7aefc241294586f78c1e82c4e7072d74878278880139
g1200/mxq_slice/floorplan/mxq_slice.odb,6b2d1a391c42692f67ccb73f94b8bd2f4aedf3633a61d7c48a23b860cf443fe2
g1200/mxq_slice/place/mxq_slice.def,9e09eddf0edaa150169f2ec9f6b2be519d7110a5d12514d4fadcb198d818fe8f
g1200/mxq_slice/place/mxq_slice.odb,9f47a32e8fa5022e141dcef1562abd8bf1be765bef9b57677c706bf66ac9c1b5
g1200/mxq_slice/cts/mxq_slice.def,cff084f1d6e267fa7040248d5dc2252f83a7d75d30bc40ba486322ee8bed9933
g1200/mxq_slice/cts/mxq_slice.odb,7b753177c20b5eea2e716a5d7a80f52aacb8f295325d9ba622e2f587a7ad5d60
g1200/mxq_slice/route/mxq_slice.def,7e77eb66a1909d83bfb5869c0bf82a465dcef2c1772953a6f14b293674ec4107
g1200/mxq_slice/route/mxq_slice.odb,4549c719e0c878b53be472a4bd1084ff01c4323f7e04e632ed4b7ae42daa82fb
g1200/mxq_slice/finish/mxq_slice.def,5287f41775f3cec232f5724ad351e16bab93d3fda70281409676745b851a2e12
g1200/mxq_slice/finish/mxq_slice.gds,365c778d63a90616895162451dc7d2bf8728849f272cf24addb925a8bdbbe837
g1200/mxq_slice/finish/mxq_slice.odb,b4b516bf28e7e53d8b35f07b497c43610e0049b3f0b9faf89548a48e846eae0d
g1200/mxq_slice/finish/mxq_slice.spef,19a10f89a58814feab55862cb19eeb6f83798cfdacb23b0ab332426f7ebd71f3
g1200/mxq_slice/finish/mxq_slice.v,7f06f421f513ffa7eaab578232e28666c9417cdc91b66bb04c8ee7efa6b06857
g1200/mxq_slice/views/mxq_slice.lef,e2160c393e93afceff95aa2b594e59a4c25f018caaf9e22597b4aba0bcad5a66
g1200/mxq_slice/views/mxq_slice_fast.lib,c58a070f558cad3c33770174b708ea34afdbc07a5eac6b0b23eac83176472d5f
g1200/mxq_slice/views/mxq_slice_slow.lib,7937ae3affb09e5ec02a168221edda978fdaf45a71293a9535b6115754f5553d
g1200/mxq_slice/views/mxq_slice_typical.lib,72c5e6e74e947ec276cacfe2fae82acf1f05701b2d2a249d88918089d99de802
g1200/mxq_slice/views/balance/mxq_slice_fast.lib,8980f528af33db3e6c304fe7c0c1eea3f1cd344b6c239e732fa7f0686ed0805d
g1200/mxq_slice/views/balance/mxq_slice_slow.lib,1efa2608fe5435fbec9f80dff6e3ef8757a0018b4eff14fa13d0ed027ba15355
g1200/mxq_slice/views/balance/mxq_slice_typical.lib,ed51d4b82cf39776ea6e5293a02dfd534e441558c87157839c1f83f918e4a3d2
g1200/rona_mxq/synth/rona_mxq.v,28f6ae07b2d69f87b91c80b81c1b631c6fb4b0a224fddfb59766fe8770ba2d14
g1200/rona_mxq/floorplan/rona_mxq.def,14c07b1f5c6a3a5fb0aaae7a2d857700e37bae773139d6c164f3515386772670
g1200/rona_mxq/floorplan/rona_mxq.odb,604eb0ac44d1441ba35c3a4d5b6fb4bd786e91e03f8729ae727e5d07b9bfbff1
g1200/rona_mxq/place/rona_mxq.def,d8a3f7cdfdf43af6c3896763af2723151b37539747b9ce1769d2f7de6c63a321
g1200/rona_mxq/place/rona_mxq.odb,c67934112c91c3759f566a27c9be1f79b86001ce1f1df62fb647623ab9a85ed5
g1200/rona_mxq/cts/rona_mxq.def,91788832f0bcde5fda7ae44aae786043f4c01ed4414ad7931a96096a1aab56cb
g1200/rona_mxq/cts/rona_mxq.odb,605502aca21d002f106e9df719501e14ec1a730e6e2c57e99c754e146c63011f
g1200/rona_mxq/route/rona_mxq.def,516286dc11ba4c09f348319349bc0b70e70bf9a8b4b074104c2cd8e81bb69eb8
g1200/rona_mxq/route/rona_mxq.odb,880608f95088fc0434c31c0bacbf82b5960919f72958aba3be1b9f77d1c58fb0
g1200/rona_mxq/eco/rona_mxq.def,650b92694a27d8797e8309609d7f0ef45593157aa2814634a0f3cb4242ba5cec
g1200/rona_mxq/eco/rona_mxq.odb,5e7d93c71884839f26392958fc2f8ba7345955f2861b374b69e7cb953916f369
g1200/rona_mxq/eco/rona_mxq.spef,7055556034aad71c7a12e5bc1aa0827c06521cc69fabdd21b221651f3367082b
g1200/rona_mxq/finish/rona_mxq.def,452e685dadfd9c68e3a0d5c94ddc027c794a843840014ea69bec7f82cc744f1e
g1200/rona_mxq/finish/rona_mxq.gds,f414f9f14d687c37e219fdea73955399c80217493b801364207086df845f4d5d
g1200/rona_mxq/finish/rona_mxq.odb,021f213d680b99d23e449e22067020a3505c4cbe70553ec0f732ba73d9b62f26
g1200/rona_mxq/finish/rona_mxq.spef,ad0c185e9fd36075cd13fd89d7d6ae89db1046126aeb665fac7f15a12db2659d
g1200/rona_mxq/finish/rona_mxq.v,6eef608f78a7c3232b67b399e8ab97ca49f6aa75831c507997f2d1a8d7f97d81
g1200sp/mxq_slice/synth/mxq_slice.v,a6aeac52e66419f014190317e78cd8c4c211474d19f2acc3b5e994c2ea9f6137
g1200sp/mxq_slice/floorplan/mxq_slice.def,05f2929de7b4f06c7b0b7aefc241294586f78c1e82c4e7072d74878278880139
g1200sp/mxq_slice/floorplan/mxq_slice.odb,6b2d1a391c42692f67ccb73f94b8bd2f4aedf3633a61d7c48a23b860cf443fe2
g1200sp/mxq_slice/place/mxq_slice.def,c54d01002dd6fa926a19ec89d5d9ce9f4cf8a5cbe200fcbb29731fc587e87470
g1200sp/mxq_slice/place/mxq_slice.odb,d3f369c95ad353ca6867c7685c72db123a8eb030d25eb2574c83a82cfbe90281
g1200sp/mxq_slice/cts/mxq_slice.def,63e06a154831b479e75bd482f95f7b6d69443520b70e276fe5c9b65517a9d8d5
g1200sp/mxq_slice/cts/mxq_slice.odb,5442a00840fa82cc63f56912aaf4e849cbfa511f85d8d97669bea9a8f896be88
g1200sp/mxq_slice/route/mxq_slice.def,d315a4a4f515a12d4747f9a387bd28ef417a61ec263687b98528d1b9fd5054c2
g1200sp/mxq_slice/route/mxq_slice.odb,734ec6db538525fe44d2e80f461c45b2e12af411545c977db7fd48e866743a4b
g1200sp/mxq_slice/finish/mxq_slice.def,bac19a042c5006050ef4b592fdbc5c78daf82f6a40d1ba9a493107a8482d0a48
g1200sp/mxq_slice/finish/mxq_slice.gds,2fade830d3dd0d7eda42a81b1ed85deb77ed6afc761c2b1b0920878d905b14a7
g1200sp/mxq_slice/finish/mxq_slice.odb,5440fa4ee00758928f04ce94207e98bed430a420f607640852df43678a4d740d
g1200sp/mxq_slice/finish/mxq_slice.spef,c287af1bca37a2cf01a1086ae5dd7be25b8779e56f85e2426835ed5a3a1c6220
g1200sp/mxq_slice/finish/mxq_slice.v,f7c2e307d6ecba9dce3761ef01d4d487a7d86becec2707cfb46835e691d2b820
g1200sp/mxq_slice/views/mxq_slice.lef,e2160c393e93afceff95aa2b594e59a4c25f018caaf9e22597b4aba0bcad5a66
g1200sp/mxq_slice/views/mxq_slice_fast.lib,2481abde1ac20b16c1861511eb91a476013cda9388bfd621f19e718f35d19617
g1200sp/mxq_slice/views/mxq_slice_slow.lib,b22f10ec819fc553b6cb94e65d339b5b27a38a7f120e2b225db4b166c3b82a2b
g1200sp/mxq_slice/views/mxq_slice_typical.lib,b52ce3b9be7e8813f9f9f19d6ca66e7b6c265df6f830f3d541a4f899d5b270da
g1200sp/mxq_slice/views/balance/mxq_slice_fast.lib,f964e0b97f472939aa653e4a69ce834c3a2bc6f51f58b09564649e9749ed1e73
g1200sp/mxq_slice/views/balance/mxq_slice_slow.lib,300ff74b1ce409cc07695b059439088719ff38230c1bcb896a5b868028fb2d6b
g1200sp/mxq_slice/views/balance/mxq_slice_typical.lib,fc7fcc1c2c267aecfd429751013ced710305ebc5ac834a0646bc57f626895025
g1200sp/rona_mxq/synth/rona_mxq.v,28f6ae07b2d69f87b91c80b81c1b631c6fb4b0a224fddfb59766fe8770ba2d14
g1200sp/rona_mxq/floorplan/rona_mxq.def,14c07b1f5c6a3a5fb0aaae7a2d857700e37bae773139d6c164f3515386772670
g1200sp/rona_mxq/floorplan/rona_mxq.odb,604eb0ac44d1441ba35c3a4d5b6fb4bd786e91e03f8729ae727e5d07b9bfbff1
g1200sp/rona_mxq/place/rona_mxq.def,41588f13486d75360ba6160703700458e3e81096ec61960e808e645739b2c8f9
g1200sp/rona_mxq/place/rona_mxq.odb,9c2c8c8ab4d91e4e29bb2ae9b15ce11a898166e08f31152c0f5fa6509bf29aa9
g1200sp/rona_mxq/cts/rona_mxq.def,aa5f86c5fbdad90ce7694f612d61a3ee160c8ecb55c281fd90041734665b13c9
g1200sp/rona_mxq/cts/rona_mxq.odb,0099292ec32fab45edca50fcca22e60c698a7054b2e4be7c53510927902d774d
g1200sp/rona_mxq/cts/station_tuned.odb,96e1a55ba9b75aece448367d32f6b6519d46fede3e746ddc5a2e39d35c9c4203
g1200sp/rona_mxq/route/rona_mxq.def,90d307ff196df10bed796ecdbf0931aa99c0ab9765df36880b1bc8bd98646521
g1200sp/rona_mxq/route/rona_mxq.odb,15643513bb3553c5480cd93a959e2d39214cc8c2ffc823df27f10989c582bc8f
g1200sp/rona_mxq/route/rona_mxq_global.odb,e2a8915e1ad11e3e25943670a3546031644b4dfef40bce80efd0c54a3b209bb3
g1200sp/rona_mxq/tune/rona_mxq.def,f43cafecef3294af9226d841bc2d581e3b35a951c0a772fd20fe0549c2816abf
g1200sp/rona_mxq/tune/rona_mxq.odb,dde74d48dbd3327b187e99906b2fb0490a03b01090b6197b89c5005c5d77bb27
g1200sp/rona_mxq/tune/rona_mxq.spef,fa7c0be6b842e342d29f20aa4657a6528b18487c64c34a42b764548748859280
g1200sp/rona_mxq/tune/rona_mxq.v,19c87243cd68bd586eb12776d3622b36eafea8c641ce31f444071577227abe0e
g1200sp/rona_mxq/eco/rona_mxq.def,4c7c8dc54b50c1717a5403ea86701ed18ed0524d7990fbc3c3e59486754c0c39
g1200sp/rona_mxq/eco/rona_mxq.odb,974b32de31581536c9e5a3339231a230f6ee44d724f860869b55fa0e9ae795c0
g1200sp/rona_mxq/eco/rona_mxq.spef,b1bc3b1c0cad060fa2896a1a3e5f29321e6c6fb44fcf59ee0f0b18ff2f940e15
g1200sp/rona_mxq/finish/rona_mxq.def,007a63aa681a33841dfb098b2f64edbb918ecb792ac76abb174a960773e3274e
g1200sp/rona_mxq/finish/rona_mxq.gds,acb64974ede361dfb2f1982fa2bfa9fd8a97072016c8ef648cbe968f1c9135db
g1200sp/rona_mxq/finish/rona_mxq.odb,606b2063654bc8ae2878777f5390fe83cb2a0936a9feac19068b129b4de31536
g1200sp/rona_mxq/finish/rona_mxq.spef,361453f8a21a4502e2c4790fc8645970f84c233b47159486bff687a42e91ca40
g1200sp/rona_mxq/finish/rona_mxq.v,3f56bc0cb7ad15624fdfd440fcc6598da8e9fe06bcb489c51d239bb3af327a5a
