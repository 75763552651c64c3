diff -ruN a/tests/cases/config.expect b/tests/cases/config.expect
--- a/tests/cases/config.expect
+++ b/tests/cases/config.expect
@@ -340,4 +340,76 @@
 P 9500 5b00 6200 9500 4200 c400 5f00 d100 6e00 d800 6e00 d800 6e01 9a02 6e04 4007
 P 6e0a 390f 6e13 391b 6e1f 391f 6e1f 391f 6e1f 391f 6e1f 391f 6e1f 392e 6ede 39f4
 P 70f8 39f8 c2f8 39f8 fff8 39f8 fff8 39f8 fff8 39f8 fff8 39f8 fff8 39f8 fff8 39f8
-N 0
+F 16 0 64 4 7 1 12288 65536 0 6
+P 6955 dc53 3d55 dd5a 8c5b de5b b856 e051 b85a e15a 83d1 e2d1 3446 e346 7246 8646
+P b946 2846 c246 2846 ac46 2846 5b46 2846 6446 2842 b5ca 28d1 88d1 28d1 37d1 285f
+P 885f 2868 b56a 3c71 6472 957a 5b7b c685 ac84 c68e 9195 c696 409e c69f 5aa9 c6a8
+P 75b2 c6b9 2fb9 c6c1 10bd c610 1011 c62b 1811 d513 2413 f016 3416 f01b 471b f01e
+P 6957 e354 3d55 e559 8c5b e65c b85c e75b b854 e854 83d1 e9d1 3446 eb46 7246 8a46
+P b046 2846 6746 2846 5246 2846 a346 2846 9a46 2849 49ca 28d1 76d1 28d1 c8d1 2859
+P 7659 2862 4964 3c6b 9a6c 9574 a375 c67f 527e c688 6d8f c690 be97 c698 a0a2 c6a1
+P 73ab c6b2 34b2 c6bb 18b7 c617 4119 c630 4219 d51b 231b f01e 191e f023 1523 f026
+P 6958 ea57 3d57 ec56 8c57 ed58 b85a ee5d b858 ef5a 83cf f0cc 3446 f046 7246 8d46
+P b946 2846 c246 2846 ac46 2846 5b46 2846 6449 285e b5cc 28d1 88d1 28d1 37d1 2853
+P 8853 285c b55e 3a64 6465 8c6d 5b6e ba78 ac77 bb81 9188 bc89 4091 bd92 4a9c be9b
+P 5ca5 bfac 4fac c0b5 41b1 c11f 3021 c236 3121 d323 4323 f026 3926 f02a 292a f02e
+P 6955 f05b 3d5c f058 8c55 f052 b853 f054 b851 f054 83cd f0ca 345d f04b 723f 9146
+P b043 2854 6746 2846 5250 2845 a346 284b 9aa8 28d1 49d1 28d1 76d1 28d1 c8d1 284c
+P 764c 2855 4957 335e 9a5f 6367 a368 8072 5271 847b 6d82 8983 be8b 8d8c a296 9195
+P 7c9f 96a6 6ea6 9aaf 55ac 9f27 2428 a33c 3229 be2b 722c ed2e 782f f032 6e32 f035
+F 17 0 64 4 7 1 12288 65536 0 6
+P 494d 644f 4954 6355 4956 6357 3c57 635e 1d98 63b0 13ac 63ae 13ad 63ad 13a9 75aa
+P 13aa 87a9 13a9 87a7 25a7 87a3 5aa5 88a5 71a3 88a3 71a2 88a2 719d 88a0 719f 889d
+P 719a 899c 789c 819a 999a 5e99 ac97 4b94 ae96 4d93 b091 5093 b216 5316 b317 5517
+P b517 5717 b717 5a17 b817 5c17 ba17 5e17 bc17 8e17 bd17 e417 bf17 e817 c117 d617
+P aa4a 654b aa56 6457 aa58 6459 8462 6364 2f6d 62a9 13b0 61b0 1390 6094 13b4 4191
+P 138e 22ac 13ac 228c 258e 23af 5a8d 2488 718b 25a8 7187 2688 71aa 2789 7183 2885
+P 71a8 2982 7782 3fa2 9583 a27e a680 d9a3 a77d d97f a99f d97f ab1f d91d ac17 d917
+P ae17 d917 b017 d917 b117 d917 b317 d917 b517 de17 b717 e617 b917 9c17 bb17 3a17
+P 3cc5 61c5 3bdb 60db 3cdb 60db 39e0 5fce 337d 5e3e 329e 5db5 3325 5c33 34c1 432e
+P 3523 2ab9 36bb 2b25 452c 2cc0 70cd 2c1f 84d7 2dc1 8524 2e26 86bf 2fd6 871d 30dd
+P 88c1 3122 8921 46c4 8ade a51e 8bdc d9c3 8d24 d936 8ea8 d9a6 8f59 d97d 913d d93d
+P 923d d93d 933d d93d 953d d93d 963d d93d 983d de3d 993d e63d 9a3d 9c3d 9c3d 3a3d
+P 81db 5ddb 7fdb 5cdb 7fdb 5bdb 8dd2 5bcf accd 5ab5 ba74 5958 bea7 577b c32c 447b
+P c8a7 3258 cd4f 339e d184 3435 d673 34b0 da61 3547 df96 368d e43e 376a e9b9 396a
+P ed3e 398d d896 4947 6b61 8db0 2e73 bc35 2e84 d200 2eb9 d91e 2e98 d9b3 2ea7 d9a7
+P 2ea7 d9a7 2ea7 d9a7 2ea7 d9a7 2ea7 d9a7 2ea7 dea7 2ea7 e6a7 2ea7 9ca7 2ea7 3aa7
+F 18 1 64 4 7 4 12288 65536 3 6
+F 19 0 64 4 7 1 12288 65536 0 6
+P f0cc cf10 f010 c410 f010 c910 f010 b310 f010 6510 c610 4210 6810 4110 506f 3675
+P 4c75 2775 4875 3575 4475 3f75 4175 3f2a 3d2a 382a 392a 292a 362a 2632 3229 2829
+P 2e29 282a 2a2a 272e 2631 2731 212a 262a 1b31 2551 1ac4 24e1 1e33 2420 2220 2420
+P 2620 2320 2a20 8f20 2d20 d220 3220 8620 3523 7d3f 39da c8e5 3de5 afe5 41e5 62e5
+P f0cc 7410 f010 4510 f010 5010 f010 6910 f010 9c10 c810 ab10 6d3a 9d42 5676 7575
+P 5275 4675 4e75 8375 4a75 b075 4671 a22a 432e 8533 3f33 5632 3b32 3c34 372f 2e30
+P 3426 2cbf 30c3 2cd3 2cdd 2ceb 35e8 2ce8 58eb 2ceb 67e8 2ce3 6726 2c20 6720 2c20
+P 6720 2c20 6720 6920 6720 9820 6720 9620 67c7 94eb 67e5 92e8 67e5 90e5 67e5 8ee5
+P f0ce 913d f010 b110 f010 b210 f010 ae10 f010 a010 ca13 803e 7260 516f 5c6f 7675
+P 5875 b375 5475 a575 5076 8f76 4c4a 6032 483a 6133 4433 9f31 41c0 80c9 3dd0 34d3
+P 39e8 2ce8 36eb 2ceb 32e9 2ce9 3ae8 2ce8 59e8 2ce9 67e9 2ce6 6723 2c20 6720 3d2a
+P 6720 5220 6720 7820 6716 9516 6720 931f 6769 91e5 67e5 8fe5 67e5 8de5 67e5 8be7
+P d4be 6b55 d510 4810 d510 5710 d610 5c10 d710 4d10 b32d 6850 736b a577 6274 a874
+P 5f75 9a75 5c75 6b75 5974 5477 562d 9193 53ab adca 4fca 9fe6 4ce6 71c9 49da 33dc
+P 46e8 2ce8 43e8 2ce8 40e8 2ce8 43e8 2ce8 53e8 2ce0 5ae0 38de 5a26 4d23 5a20 9a2f
+P 5a26 f027 5a26 be1e 5a1b 921d 5a26 9027 5a66 8ec9 5ac9 8ce5 5ae5 8ae3 5ae3 88ce
+F 20 1 64 4 7 4 12288 65536 3 6
+F 21 0 64 4 7 1 12288 65536 0 6
+P a5b7 af90 a65d a854 a848 973b a966 73d0 aad8 45cd 7fa3 64c3 4edf 8db8 518f 5f48
+P 5337 4a60 564f 792f 582a 792e 5b43 4a4e 5d4c 4d4c 604c 634c 634c 684c 654c 6d4c
+P 684c 714c 6a4c 764c 6d4d 7a4e 8451 7e53 a955 8257 af59 875b ae5d 8c5f ad61 9e63
+P ad65 a968 ad69 a16b ac6d a16f ac71 aa6b ab70 ae66 aa24 b022 a922 ac22 a922 ab22
+P 08d2 afdc 08cc 9684 0877 5662 0862 5a80 0892 8894 547f 698c aaa2 406f aa94 6ec9
+P aaa4 83e2 aad4 54bc aaa0 54a5 aa53 834b aa4d 804c aa4c 6a4c aa4c 6d4c aa4c 724c
+P aa4c 764c aa4c 7b4c aa4c 7f4c a84c 844c a54c 884c a54c 8c4c a54c 924c a54c af4c
+P a54c c44c a54c c44c a54c bf4c a54c b34c a54d a63d a524 9920 a522 a622 a522 b422
+P 086a be8e 08b4 bba2 087d b37a 08b3 8b97 087d 4db1 546f 7572 aa72 aaa0 aad3 6d6f
+P aa6f 51de aa8e 8d44 aa6e 8c72 aa62 4e55 aa55 4f4c aa4c 674c aa4c 6c4c aa54 6f54
+P aa55 7355 aa51 794a aa4a 854c a84c 8c4c a54c 904c a54c 944a a54d 9852 a555 ab55
+P a554 bb54 a54c c24c a54c bb4c a54c a555 a556 a140 a527 a322 a522 a822 a522 ae22
+P 08c5 ffce 08d3 f4d1 08ce d9d0 08cd ccc3 08d2 c8d6 54d5 c4d3 aacf c0cf aacc bcd2
+P aad2 b8d2 aace b4cd aacd b0ba aa98 ab83 aa84 8683 aa83 5483 aa83 5183 aa84 5284
+P aa81 5b73 aa28 6e0d aa0d 9210 a810 a010 a510 a010 a510 a00e a50f a120 a581 ba84
+P a586 cc86 a585 cc83 a583 cd83 a583 cd8a a588 ce87 a58e ce8f a58e cf8e a58e cf90
+K 16 3
+K 17 0
+N 2
diff -ruN a/tests/cases/config.stim b/tests/cases/config.stim
--- a/tests/cases/config.stim
+++ b/tests/cases/config.stim
@@ -2472,6 +2472,1000 @@
 B 0 0 f94dd0fd
 B 0 0 f99bcc4d
 B 0 1 959bc89b
+# OUTPUT_RANGE 1 with line 3 late, then OUTPUT_RANGE 0 with line 0 late
+B 3 0 0f000001
+B 2 0 00000040
+B 2 0 01000007
+B 2 0 02000040
+B 2 0 03000004
+B 2 0 04000003
+B 2 0 05000001
+B 2 0 06002000
+B 2 0 07003000
+B 2 0 08009000
+B 2 0 09010000
+B 2 1 0a000800
+# frame 16
+B 1 0 e05bb85a
+B 0 0 e054b855
+B 0 0 e0572b50
+B 0 0 e050b852
+B 0 0 e0d1b852
+B 0 0 e0462b46
+B 0 0 2846b846
+B 0 0 1f460b46
+B 0 0 17d1f346
+B 0 0 0ed10bd1
+B 0 0 0666f3d1
+B 0 0 00780b6f
+B 0 0 f88af381
+B 0 0 fe9c0b93
+B 0 0 ffaef3a5
+B 0 0 ffc02eb7
+B 0 0 ff0541c9
+B 0 0 ff0b1808
+B 0 0 4a10000e
+B 0 0 4a165613
+B 0 0 4a1b0018
+B 0 0 4a21691e
+B 0 0 4ab37123
+B 0 0 4ab3ffb3
+B 0 0 5cb3ffb3
+B 0 0 68b3ffb3
+B 0 0 63b3ffb3
+B 0 0 66b3ffb3
+B 0 0 62dbffb3
+B 0 0 68dbfcdb
+B 0 0 24dbf7db
+B 0 1 22dba0db
+B 0 0 d756b85b
+B 0 0 d954b855
+B 0 0 db5b2b53
+B 0 0 de50b85a
+B 0 0 e0d1b85a
+B 0 0 e2462b46
+B 0 0 2846b846
+B 0 0 2846f346
+B 0 0 28460b46
+B 0 0 28d1f3d1
+B 0 0 28600bd1
+B 0 0 2872f369
+B 0 0 c6840b7b
+B 0 0 c696f38d
+B 0 0 c6a80b9f
+B 0 0 c6ba7cb1
+B 0 0 c60d00c2
+B 0 0 c6130010
+B 0 0 f7182a15
+B 0 0 f71d521b
+B 0 0 f7235520
+B 0 0 f7289726
+B 0 0 a744002b
+B 0 0 a744ff44
+B 0 0 4244ff44
+B 0 0 4244ff44
+B 0 0 4244ff44
+B 0 0 4244ff44
+B 0 0 42dbfb44
+B 0 0 42dbf7db
+B 0 0 c1dbf2db
+B 0 1 e0db34db
+B 0 0 de53b859
+B 0 0 e058b857
+B 0 0 e35c2b52
+B 0 0 e55ab85d
+B 0 0 e7d1b854
+B 0 0 ea462b46
+B 0 0 2846b846
+B 0 0 28460b46
+B 0 0 2846f346
+B 0 0 28d10bd1
+B 0 0 285af3d1
+B 0 0 286c0b63
+B 0 0 c67ef375
+B 0 0 c6900b87
+B 0 0 c6a1f398
+B 0 0 c6b383aa
+B 0 0 c61500bc
+B 0 0 c61a5b18
+B 0 0 f720161d
+B 0 0 f7251623
+B 0 0 f72b9b28
+B 0 0 a7303e2d
+B 0 0 a7b33033
+B 0 0 a7b3ffb3
+B 0 0 42b3ffb3
+B 0 0 42b3ffb3
+B 0 0 42b3ffb3
+B 0 0 42b3fbb3
+B 0 0 4252f6b3
+B 0 0 4252f152
+B 0 0 8152ed52
+B 0 1 e0523452
+B 0 0 e55ab854
+B 0 0 e759b850
+B 0 0 ea562b55
+B 0 0 ec5eb859
+B 0 0 eed1b859
+B 0 0 f1462b46
+B 0 0 2846b846
+B 0 0 2846f346
+B 0 0 28460b46
+B 0 0 28d1f3d1
+B 0 0 28540bd1
+B 0 0 2865f35d
+B 0 0 c6770b6e
+B 0 0 c689f380
+B 0 0 c69b0b92
+B 0 0 c6ad50a4
+B 0 0 c61d3ab6
+B 0 0 c6223120
+B 0 0 f7283625
+B 0 0 f72d132a
+B 0 0 a7330030
+B 0 0 a7386835
+B 0 0 a744003b
+B 0 0 a744ff44
+B 0 0 4244ff44
+B 0 0 4244fe44
+B 0 0 4244fa44
+B 0 0 4244f544
+B 0 0 42dbf144
+B 0 0 42dbecdb
+B 0 0 5edbe7db
+B 0 1 b2db34db
+B 0 0 ec5cb851
+B 0 0 ef53b84f
+B 0 0 f1552b5f
+B 0 0 f354b852
+B 0 0 f5d1b851
+B 0 0 f8462b46
+B 0 0 2846b846
+B 0 0 28460b46
+B 0 0 28d1f346
+B 0 0 28d10bd1
+B 0 0 284df3d1
+B 0 0 285f0b56
+B 0 0 8571f368
+B 0 0 8f830b7a
+B 0 0 9995f38c
+B 0 0 a2a7989e
+B 0 0 ac257db0
+B 0 0 b52a0027
+B 0 0 f7308e2d
+B 0 0 f7358732
+B 0 0 a73a9238
+B 0 0 a740193d
+B 0 0 a7b35643
+B 0 0 a7b3ffb3
+B 0 0 42b3feb3
+B 0 0 42b3f9b3
+B 0 0 42b3f5b3
+B 0 0 42b3f0b3
+B 0 0 42dbebb3
+B 0 0 42dbe7db
+B 0 0 5edbe2db
+B 0 1 72db34db
+B 0 0 f353b85c
+B 0 0 f659b855
+B 0 0 f85b2b59
+B 0 0 fa57b852
+B 0 0 fdd1b855
+B 0 0 ff462bd1
+B 0 0 2846b846
+B 0 0 2846f346
+B 0 0 28d10b46
+B 0 0 28d1f3d1
+B 0 0 28470bd1
+B 0 0 2859f350
+B 0 0 5d6b0b62
+B 0 0 5d7df374
+B 0 0 5d8f0b86
+B 0 0 5da00998
+B 0 0 5d2d00a9
+B 0 0 5d324d2f
+B 0 0 f7374235
+B 0 0 f73d003a
+B 0 0 a7420040
+B 0 0 a7486545
+B 0 0 a744004a
+B 0 0 a744fd44
+B 0 0 4244f844
+B 0 0 4244f444
+B 0 0 4244ef44
+B 0 0 4244eb44
+B 0 0 4252e644
+B 0 0 4252e152
+B 0 0 5e52dd52
+B 0 1 5e523452
+B 0 0 fb58b856
+B 0 0 fd52b850
+B 0 0 ff5c2b59
+B 0 0 ff50b859
+B 0 0 ffd1b85b
+B 0 0 ffd12bd1
+B 0 0 2846b8d1
+B 0 0 28d10b46
+B 0 0 28d1f3d1
+B 0 0 28d10bd1
+B 0 0 2841f3d1
+B 0 0 28530b4a
+B 0 0 5d65f35c
+B 0 0 5d760b6d
+B 0 0 5d88f37f
+B 0 0 5d9a5591
+B 0 0 5d3402a3
+B 0 0 5d3a3637
+B 0 0 f73f003d
+B 0 0 f7458e42
+B 0 0 f74a5547
+B 0 0 a750214d
+B 0 0 a7b34252
+B 0 0 a7b3f8b3
+B 0 0 42b3f3b3
+B 0 0 42b3eeb3
+B 0 0 42b3eab3
+B 0 0 42b3e5b3
+B 0 0 42dbe1b3
+B 0 0 42dbdcdb
+B 0 0 5edbd7db
+A 14680
+B 0 1 5edb34db
+B 3 1 0f000000
+# frame 17
+B 1 0 634ac748
+B 0 0 634ec74c
+B 0 0 6352c750
+B 0 0 6357c755
+B 0 0 63ad13af
+B 0 0 63aa13ac
+B 0 0 9fa813a9
+B 0 0 9fa571a6
+B 0 0 9fa271a3
+B 0 0 9f9f71a0
+B 0 0 9f9c719d
+B 0 0 9f99719a
+B 0 0 2b96b497
+B 0 0 3093b794
+B 0 0 3517ba17
+B 0 0 3a17bd17
+B 0 0 4017c017
+B 0 0 4517c317
+B 0 0 fa17c617
+B 0 0 fa6cc917
+B 0 0 fa6c286c
+B 0 0 fa6c286c
+B 0 0 fa6c286c
+B 0 0 fa6cdd6c
+B 0 0 4820dd20
+B 0 0 3820dd20
+B 0 0 4920dd20
+B 0 0 59bfddbf
+B 0 0 51bf8fbf
+B 0 0 4abf8fbf
+B 0 0 47bf8fbf
+B 0 1 65208fbf
+B 0 0 634c2c4a
+B 0 0 63502c4e
+B 0 0 63552c53
+B 0 0 63592c57
+B 0 0 63ad13ae
+B 0 0 63aa13ab
+B 0 0 9fa713a8
+B 0 0 9fa413a5
+B 0 0 9fa171a3
+B 0 0 9f9e71a0
+B 0 0 9f9b719d
+B 0 0 9f98719a
+B 0 0 2995ad97
+B 0 0 2e92b094
+B 0 0 3417b317
+B 0 0 3917b617
+B 0 0 3e17b917
+B 0 0 4317bc17
+B 0 0 fa17bf17
+B 0 0 fa17c217
+B 0 0 fa6c286c
+B 0 0 fa6c286c
+B 0 0 fa6c286c
+B 0 0 fa6cdd6c
+B 0 0 4f20dd20
+B 0 0 3920dd20
+B 0 0 3820dd20
+B 0 0 3bbfddbf
+B 0 0 43bf8fbf
+B 0 0 43bf8fbf
+B 0 0 7bbf8fbf
+B 0 1 4a208fbf
+B 0 0 694ec74c
+B 0 0 6753c750
+B 0 0 6557c755
+B 0 0 645bc759
+B 0 0 62ac13ae
+B 0 0 61a913ab
+B 0 0 20a613a8
+B 0 0 21a313a5
+B 0 0 23a071a2
+B 0 0 259e719f
+B 0 0 269b719c
+B 0 0 28987199
+B 0 0 d995a696
+B 0 0 d992a993
+B 0 0 d917ac17
+B 0 0 d917af17
+B 0 0 d917b217
+B 0 0 d917b517
+B 0 0 e817b917
+B 0 0 3a17bc17
+B 0 0 e86c2817
+B 0 0 3a6c286c
+B 0 0 e86c286c
+B 0 0 3a6c286c
+B 0 0 f520dd20
+B 0 0 f020dd20
+B 0 0 eb20dd20
+B 0 0 e6bfdd20
+B 0 0 e1bf8fbf
+B 0 0 dcbf8fbf
+B 0 0 52bf8fbf
+B 0 1 b8208fbf
+B 0 0 64182c18
+B 0 0 63db2c78
+B 0 0 61db2cdb
+B 0 0 60db2cdb
+B 0 0 5ee31302
+B 0 0 5de31302
+B 0 0 28e31302
+B 0 0 2ae31302
+B 0 0 2be37102
+B 0 0 2de37102
+B 0 0 2ee37102
+B 0 0 30e37102
+B 0 0 d9e3a002
+B 0 0 d9e3a302
+B 0 0 d93da63d
+B 0 0 d93da93d
+B 0 0 d93dac3d
+B 0 0 d93daf3d
+B 0 0 e83db23d
+B 0 0 3a3db53d
+B 0 0 e83d283d
+B 0 0 3a3d283d
+B 0 0 e83d283d
+B 0 0 3a3d283d
+B 0 0 f00f280f
+B 0 0 ec0f280f
+B 0 0 e70f280f
+B 0 0 e20f280f
+B 0 0 dd0f8f0f
+B 0 0 d80f8f0f
+B 0 0 b80f8f0f
+A 15015
+B 0 1 520f8f0f
+B 0 0 603a8418
+B 0 0 5fdb84db
+B 0 0 5ddb7edb
+B 0 0 5cdb7fdb
+B 0 0 5a02b5e3
+B 0 0 5802bde3
+B 0 0 3002c6e3
+B 0 0 3202cee3
+B 0 0 3302d6e3
+B 0 0 3502dfe3
+B 0 0 3702e7e3
+B 0 0 3802efe3
+B 0 0 d9022ee3
+B 0 0 d9022ee3
+B 0 0 d9a72ea7
+B 0 0 d9a72ea7
+B 0 0 d9a72ea7
+B 0 0 d9a72ea7
+B 0 0 e8a72ea7
+B 0 0 3aa72ea7
+B 0 0 e8a77aa7
+B 0 0 3aa76ba7
+B 0 0 e8a777a7
+B 0 0 3aa774a7
+B 0 0 ecb374b3
+B 0 0 e8b371b3
+B 0 0 e3b377b3
+B 0 0 deb379b3
+B 0 0 d9b346b3
+B 0 0 d4b346b3
+B 0 0 b8b346b3
+B 0 1 b8b346b3
+B 0 0 5ca18118
+B 0 0 5bdb84db
+B 0 0 59db82db
+B 0 0 57db7cdb
+B 0 0 56e3be02
+B 0 0 54e3c602
+B 0 0 38e3ce02
+B 0 0 3ae3d702
+B 0 0 3be3df02
+B 0 0 3de3e702
+B 0 0 3fe3f002
+B 0 0 40e3f802
+B 0 0 0be32e02
+B 0 0 d9e32e02
+B 0 0 d9a72ea7
+B 0 0 d9a72ea7
+B 0 0 d9a72ea7
+B 0 0 d9a72ea7
+B 0 0 e8a72ea7
+B 0 0 3aa72ea7
+B 0 0 e8a775a7
+B 0 0 3aa77aa7
+B 0 0 e8a779a7
+B 0 0 3aa775a7
+B 0 0 e80f6c0f
+B 0 0 e30f730f
+B 0 0 df0f720f
+B 0 0 da0f6d0f
+B 0 0 d50f460f
+B 0 0 d00f460f
+B 0 0 520f460f
+B 0 1 b80f460f
+B 0 0 58db7f63
+B 0 0 56db88db
+B 0 0 55db7fdb
+B 0 0 53db81db
+B 0 0 5202c7e3
+B 0 0 5002cfe3
+B 0 0 4002d7e3
+B 0 0 4202e0e3
+B 0 0 4302e8e3
+B 0 0 4502f0e3
+B 0 0 4702f9e3
+B 0 0 4802ffe3
+B 0 0 0b022ee3
+B 0 0 0b022ee3
+B 0 0 0b3d2e3d
+B 0 0 0b3d2e3d
+B 0 0 0b3d2e3d
+B 0 0 d93d2e3d
+B 0 0 e83d2e3d
+B 0 0 3a3de33d
+B 0 0 e83d703d
+B 0 0 3a3d703d
+B 0 0 e83d753d
+B 0 0 3a3d6f3d
+B 0 0 e4b36eb3
+B 0 0 dfb36cb3
+B 0 0 dab376b3
+B 0 0 d6b370b3
+B 0 0 d1b346b3
+B 0 0 ccb346b3
+B 0 0 b8b346b3
+B 0 1 52b346b3
+# OUTPUT_RANGE 1 on a frame dropped with no stored row, then an unready frame
+B 3 0 0f000001
+B 2 1 05000004
+# frame 18
+B 1 0 aa495dd9
+B 0 0 a3495d49
+B 0 0 e1495d49
+B 0 0 e5495d49
+B 0 0 ea495d49
+B 0 0 eeb45d53
+B 0 0 f3b45db4
+B 0 0 f7b45db4
+B 0 0 dab495b4
+B 0 0 dab490b4
+B 0 0 da4a8bb4
+B 0 0 da52864a
+B 0 0 da64805b
+B 0 0 da767b6d
+B 0 0 2588767f
+B 0 0 279a7191
+B 0 0 29ac00a3
+B 0 0 2abe02b5
+B 0 0 2cd007c7
+B 0 0 2ee20bd9
+B 0 0 e7e40feb
+B 0 0 2ee414e4
+B 0 0 e7e418e4
+B 0 0 2ee41de4
+B 0 0 e7e403e4
+B 0 0 2ee403e4
+B 0 0 fbe403e4
+B 0 0 fbe403e4
+B 0 0 fbe4b9e4
+B 0 0 fbe4b9e4
+B 0 0 fbe3b9e4
+B 0 1 fbe3b9e3
+B 3 0 05000001
+B 2 1 06000000
+A 15950
+# frame 19
+B 1 0 d824fa24
+B 0 0 ddccfa24
+B 0 0 e206fa06
+B 0 0 e806fa06
+B 0 0 3106fa06
+B 0 0 2f354c06
+B 0 0 2e754575
+B 0 0 2c753f75
+B 0 0 2b2a382a
+B 0 0 292a312a
+B 0 0 252a2a2a
+B 0 0 232a232a
+B 0 0 222a1d2a
+B 0 0 212a012a
+B 0 0 20200120
+B 0 0 1e200120
+B 0 0 f4200120
+B 0 0 4e200120
+B 0 0 f4e501e5
+B 0 0 4ee501e5
+B 0 0 f4470147
+B 0 0 4e47d947
+B 0 0 5b818e51
+B 0 0 56a38ea3
+B 0 0 51a38ea3
+B 0 0 4ca38ea3
+B 0 0 47bf8e9a
+B 0 0 43c08eb2
+B 0 0 c2b48ec1
+B 0 0 c2b8baa1
+B 0 0 c2beba99
+B 0 1 c29dbaba
+B 0 0 de24fa24
+B 0 0 e4ccfa24
+B 0 0 e906fa06
+B 0 0 ee06fa06
+B 0 0 2906fa06
+B 0 0 276a5209
+B 0 0 26754b75
+B 0 0 25754475
+B 0 0 232a3e2a
+B 0 0 222a372a
+B 0 0 272a302a
+B 0 0 262a292a
+B 0 0 252a222a
+B 0 0 23e8062a
+B 0 0 22200e20
+B 0 0 21201720
+B 0 0 f4201f20
+B 0 0 4e202820
+B 0 0 f4e530e5
+B 0 0 4ee539e5
+B 0 0 f4474147
+B 0 0 4e47d947
+B 0 0 63478e47
+B 0 0 5e918e62
+B 0 0 59a38ea3
+B 0 0 55a38ea3
+B 0 0 50a78ea4
+B 0 0 4bbc8ea1
+B 0 0 53a38ea5
+B 0 0 53c3baa4
+B 0 0 53bebaae
+B 0 1 53c9baa2
+B 0 0 0b24fa24
+B 0 0 b2ccfa24
+B 0 0 2306fa06
+B 0 0 3d06fa06
+B 0 0 b306fa06
+B 0 0 b375583e
+B 0 0 2d755175
+B 0 0 b3754a75
+B 0 0 b32a432a
+B 0 0 2d2a3d2a
+B 0 0 2c2a362a
+B 0 0 2ce82f2a
+B 0 0 2ce828e8
+B 0 0 2ce867e8
+B 0 0 2c206720
+B 0 0 2c206720
+B 0 0 99206720
+B 0 0 95e56720
+B 0 0 92e567e5
+B 0 0 8ee567e5
+B 0 0 8b476747
+B 0 0 8747d947
+B 0 0 8f478e47
+B 0 0 99478e47
+B 0 0 6ba28e72
+B 0 0 7da38ea3
+B 0 0 6fc48ec9
+B 0 0 6caa8ea9
+B 0 0 00ad8eaf
+B 0 0 00ab1bb8
+B 0 0 ffb71ba6
+B 0 1 ffa81bc7
+B 0 0 ab24fa24
+B 0 0 6dccfa24
+B 0 0 d106fa06
+B 0 0 cb06fa06
+B 0 0 b312fa06
+B 0 0 2d755e73
+B 0 0 b3755775
+B 0 0 b3755075
+B 0 0 2d2a492a
+B 0 0 b32a422a
+B 0 0 2ce83be8
+B 0 0 2ce835e8
+B 0 0 2ce82ee8
+B 0 0 2ce867e8
+B 0 0 2c206720
+B 0 0 2c206720
+B 0 0 96206720
+B 0 0 92e56720
+B 0 0 8fe567e5
+B 0 0 8be567e5
+B 0 0 88476747
+B 0 0 8447d947
+B 0 0 83478e47
+B 0 0 78478e47
+B 0 0 6d538e47
+B 0 0 78a38e83
+B 0 0 99c38ec2
+B 0 0 8db28e9b
+B 0 0 ff958ead
+B 0 0 00d0baa6
+B 0 0 00ceba9c
+B 0 1 ffaababb
+B 0 0 9624fa24
+B 0 0 80ccfacc
+B 0 0 2806fa06
+B 0 0 4606fa06
+B 0 0 2d48fa06
+B 0 0 b3756375
+B 0 0 b3755c75
+B 0 0 2d755675
+B 0 0 b3e84f2a
+B 0 0 b3e848e8
+B 0 0 2ce841e8
+B 0 0 2ce83ae8
+B 0 0 2ce834e8
+B 0 0 2ce867e8
+B 0 0 2c206720
+B 0 0 f6206720
+B 0 0 93206720
+B 0 0 8fe56720
+B 0 0 8ce567e5
+B 0 0 88e567e5
+B 0 0 85476747
+B 0 0 8147d947
+B 0 0 73478e47
+B 0 0 9e478e47
+B 0 0 6b478e47
+B 0 0 99648e47
+B 0 0 93a28e9d
+B 0 0 65a98ead
+B 0 0 ffb28ea0
+B 0 0 ffbfbabf
+B 0 0 00b7baa9
+B 0 1 00abba97
+B 0 0 29212621
+B 0 0 cf212c21
+B 0 0 cc073307
+B 0 0 d6073907
+B 0 0 b3074007
+B 0 0 b3076a07
+B 0 0 2d076a07
+B 0 0 b3076a07
+B 0 0 b38f6a8c
+B 0 0 2d976a93
+B 0 0 2c9e6a9a
+B 0 0 2ca56aa1
+B 0 0 2cac6aa9
+B 0 0 2cb322b0
+B 0 0 f6242237
+B 0 0 f63f222a
+B 0 0 8f2b222c
+B 0 0 8c2c224b
+B 0 0 88422233
+B 0 0 853a2243
+B 0 0 81392241
+B 0 0 7e270830
+B 0 0 8516081f
+B 0 0 9d04080d
+B 0 0 9d000800
+B 0 0 7e000800
+B 0 0 7da308a3
+B 0 0 74ee08a3
+B 0 0 00ee08ee
+B 0 0 ffee19ee
+B 0 0 ffeed8ee
+B 0 1 00ee19ee
+B 0 0 95f62bf6
+B 0 0 c5f632f6
+B 0 0 6cf638f6
+B 0 0 16f63ff6
+B 0 0 b3f645f6
+B 0 0 2df66af6
+B 0 0 b3f66af6
+B 0 0 b3f66af6
+B 0 0 2d916a8e
+B 0 0 b3996a95
+B 0 0 2ca06a9c
+B 0 0 2ca76aa4
+B 0 0 f6ae6aab
+B 0 0 f6b6b1b2
+B 0 0 f634b121
+B 0 0 f626b140
+B 0 0 8c14b138
+B 0 0 893cb113
+B 0 0 8548b131
+B 0 0 8221b12e
+B 0 0 7e35b13e
+B 0 0 7b24082c
+B 0 0 8612081b
+B 0 0 8d010809
+B 0 0 6a000800
+B 0 0 66000800
+B 0 0 8fa308a3
+B 0 0 8dee08a3
+B 0 0 00ee08ee
+B 0 0 00ee19ee
+B 0 0 ffeed8ee
+B 0 1 ffee19ee
+# OUTPUT_RANGE 0 on a frame dropped with no stored row, then an unready frame
+B 3 0 0f000000
+B 2 1 05000004
+# frame 20
+B 1 0 61f434f4
+B 0 0 5af434f4
+B 0 0 54bb34f4
+B 0 0 4d1734bb
+B 0 0 38173417
+B 0 0 d6171617
+B 0 0 d617f417
+B 0 0 38171617
+B 0 0 d66cf417
+B 0 0 d66c166c
+B 0 0 936cf46c
+B 0 0 90cf1683
+B 0 0 8cd7f4d7
+B 0 0 88d771d7
+B 0 0 859573d7
+B 0 0 81897a8f
+B 0 0 8a7d7183
+B 0 0 ef727477
+B 0 0 ef66726c
+B 0 0 ef5a7860
+B 0 0 efa67954
+B 0 0 efac0ba9
+B 0 0 97b30baf
+B 0 0 93b90bb6
+B 0 0 8fc00bbd
+B 0 0 8bc70bc3
+B 0 0 87a60bca
+B 0 0 83280b00
+B 0 0 ff6866c5
+B 0 0 fd936b2f
+B 0 0 f79f6b6c
+B 0 1 f1086b10
+B 3 0 05000001
+B 2 1 06005000
+A 17560
+# frame 21
+B 1 0 af95bda0
+B 0 0 affdc069
+B 0 0 af6ec3eb
+B 0 0 24b9c6b7
+B 0 0 a9ffc92c
+B 0 0 244a3b91
+B 0 0 a98b417a
+B 0 0 24b346ea
+B 0 0 a9a94ca6
+B 0 0 5eb051ad
+B 0 0 66b857b4
+B 0 0 6ebf5cbb
+B 0 0 75c062c0
+B 0 0 7dc0b7c0
+B 0 0 85c0b5c0
+B 0 0 a2c0b4c0
+B 0 0 bdc0b3c0
+B 0 0 cbc0b2c0
+B 0 0 a922b022
+B 0 0 b722af22
+B 0 0 a522ae22
+B 0 0 b522b822
+B 0 0 af22b822
+B 0 0 a9a9b8a9
+B 0 0 a4a9b8a9
+B 0 0 9ea9b8a9
+B 0 0 98a9b8a9
+B 0 0 43a9b8a9
+B 0 0 43212121
+B 0 0 43216521
+B 0 0 43216e21
+B 0 1 43217721
+B 0 0 af78c425
+B 0 0 aff0c78a
+B 0 0 af4dca4d
+B 0 0 a9e3cd37
+B 0 0 24abd0e6
+B 0 0 a9b139ef
+B 0 0 245a3e1a
+B 0 0 a92a4425
+B 0 0 244c494c
+B 0 0 634c4f4c
+B 0 0 6b4c554c
+B 0 0 734c5a4c
+B 0 0 7b52604e
+B 0 0 8259b256
+B 0 0 8a60b05d
+B 0 0 a568af64
+B 0 0 946fae6b
+B 0 0 aa76ad72
+B 0 0 b622ab22
+B 0 0 a622aa22
+B 0 0 bf22a922
+B 0 0 ad222122
+B 0 0 a722b822
+B 0 0 a1a9b822
+B 0 0 9ca9b8a9
+B 0 0 96a9b8a9
+B 0 0 90a9b8a9
+B 0 0 43a921a9
+B 0 0 43212121
+B 0 0 43216721
+B 0 0 43217021
+B 0 1 43217921
+B 0 0 af7508fe
+B 0 0 afde08d1
+B 0 0 af8508ed
+B 0 0 2455085a
+B 0 0 a94b08b3
+B 0 0 2429aaba
+B 0 0 a9ddaafd
+B 0 0 245daad4
+B 0 0 a94caa4c
+B 0 0 684caa4c
+B 0 0 704caa4c
+B 0 0 784caa4c
+B 0 0 804caa4c
+B 0 0 884ca54c
+B 0 0 8f4ca54c
+B 0 0 c74ca54c
+B 0 0 c54ca54c
+B 0 0 b64ca54c
+B 0 0 9822a522
+B 0 0 b522a522
+B 0 0 c822a522
+B 0 0 a5226822
+B 0 0 9f226822
+B 0 0 99a96822
+B 0 0 94a968a9
+B 0 0 8ea968a9
+B 0 0 89a9baa9
+B 0 0 43a9cca9
+B 0 0 4321cc21
+B 0 0 4321e021
+B 0 0 4321de21
+B 0 1 4321dc21
+B 0 0 af5108de
+B 0 0 af46082e
+B 0 0 af9708b7
+B 0 0 a9d40857
+B 0 0 246c085e
+B 0 0 a9e9aa5b
+B 0 0 24f1aa3a
+B 0 0 a977aa26
+B 0 0 244caa4c
+B 0 0 6e4caa4c
+B 0 0 754caa4c
+B 0 0 7d4caa4c
+B 0 0 854caa4c
+B 0 0 8d4ca54c
+B 0 0 954ca54c
+B 0 0 b44ca54c
+B 0 0 c44ca54c
+B 0 0 944ca54c
+B 0 0 9922a522
+B 0 0 a522a522
+B 0 0 ab22a522
+B 0 0 9d226822
+B 0 0 97226822
+B 0 0 92a96822
+B 0 0 8ca968a9
+B 0 0 86a968a9
+B 0 0 81a9aaa9
+B 0 0 43a9cca9
+B 0 0 4321cc21
+B 0 0 4321e421
+B 0 0 4321e221
+B 0 1 4321e021
+B 0 0 f9220822
+B 0 0 ffcd0822
+B 0 0 ffcd08cd
+B 0 0 cfcd08cd
+B 0 0 c8cd08cd
+B 0 0 c1cdaacd
+B 0 0 bacdaacd
+B 0 0 b3cdaacd
+B 0 0 ab83aa83
+B 0 0 5183aa83
+B 0 0 5183aa83
+B 0 0 5110aa83
+B 0 0 a010aa10
+B 0 0 a010a510
+B 0 0 a083a510
+B 0 0 cc83a583
+B 0 0 cd83a583
+B 0 0 ce83a583
+B 0 0 cf8ea58e
+B 0 0 d091a58e
+B 0 0 d089a594
+B 0 0 478d6888
+B 0 0 43976896
+B 0 0 3e8d6890
+B 0 0 3a8b6892
+B 0 0 358c6896
+B 0 0 308b998c
+B 0 0 6a98cc89
+B 0 0 5e3ecc3e
+B 0 0 513ee83e
+B 0 0 803ee63e
+B 0 1 82ace467
+B 0 0 f5220822
+B 0 0 fd220822
+B 0 0 ffcd08cd
+B 0 0 cbcd08cd
+B 0 0 c4cd08cd
+B 0 0 bdcdaacd
+B 0 0 b6cdaacd
+B 0 0 aecdaacd
+B 0 0 a783aa83
+B 0 0 5183aa83
+B 0 0 5183aa83
+B 0 0 a010aa10
+B 0 0 a010aa10
+B 0 0 a010a510
+B 0 0 a010a510
+B 0 0 c983a583
+B 0 0 ca83a583
+B 0 0 ca83a583
+B 0 0 cb94a595
+B 0 0 cc8fa598
+B 0 0 cd8ba596
+B 0 0 4f8a688e
+B 0 0 4b98688b
+B 0 0 4690688f
+B 0 0 4190688a
+B 0 0 3d8d6891
+B 0 0 38948896
+B 0 0 5490cc95
+B 0 0 533ecc3e
+B 0 0 883eeb3e
+B 0 0 523eea3e
+B 0 1 5378e83e
+B 0 0 f0220822
+B 0 0 f9220822
+B 0 0 ffcd0822
+B 0 0 c7cd08cd
+B 0 0 c0cd08cd
+B 0 0 b9cd9fcd
+B 0 0 b2cdaacd
+B 0 0 aacdaacd
+B 0 0 a383aa83
+B 0 0 5183aa83
+B 0 0 5183aa83
+B 0 0 a010aa10
+B 0 0 a010aa10
+B 0 0 a010a510
+B 0 0 a010a510
+B 0 0 c583a510
+B 0 0 c683a583
+B 0 0 c783a583
+B 0 0 c889a58c
+B 0 0 c988a58b
+B 0 0 c995a589
+B 0 0 5793688b
+B 0 0 5293688b
+B 0 0 4e896889
+B 0 0 498d6898
+B 0 0 45916889
+B 0 0 408d7897
+B 0 0 6095cc92
+B 0 0 743ecc3e
+B 0 0 6f3eef3e
+B 0 0 5e3eee3e
+B 0 1 5f3eec3e
 T 300 120 2
 T 665 120 6
 T 1540 120 7
@@ -2490,4 +3484,10 @@
 T 11765 160 4
 T 12570 160 4
 T 13375 160 4
-E 14143
+T 14180 160 4
+T 14985 160 4
+T 15790 160 4
+T 16595 160 4
+T 17400 160 4
+T 18205 160 4
+E 18973
diff -ruN a/tests/cases/reset.expect b/tests/cases/reset.expect
--- a/tests/cases/reset.expect
+++ b/tests/cases/reset.expect
@@ -182,4 +182,40 @@
 P 63c5 10ca 14d0 10d5 17da 10df 19e5 11ea 1beb 17eb 1eeb 1ceb 20eb 21eb 23eb 41ba
 P 25ba 6e10 27ba 6eba 2a10 6eba 2dba 6e10 2fba 6eba 4110 6eba 54ba 6e10 62ba 6e10
 P 5210 bc64 4664 f064 465e ef64 545f eed3 4cd3 ecd3 2fd3 ead3 49d3 e8d3 42d3 e6d3
+F 6 0 64 4 6 1 24576 65536 0 5
+P 455d d160 9361 d2be acb1 9dc8 adb8 649b adda 77da ada4 7b41 9871 7567 5417 6310
+P 4929 602a 462b 6819 4309 7a00 4129 cf11 3e31 fb40 3b2a fa29 3868 faae 363e fa93
+P 3385 fa3b 3069 fa71 3c94 fa26 4b1b d6c4 4b7b 3b82 4b0f 1460 4b4e 1175 4b76 0d2f
+P 4b2c 0924 4b87 0578 4b61 0252 4b50 015f 4b5d 244b 4e7e 6b3e 8c47 814e 9e79 9e65
+P 1831 cd30 7325 ce4b 9e92 a7ca ad99 7735 ad97 64b3 ad56 602d 9826 662c 5725 784c
+P 4c72 7bae 498a 7356 4643 612e 442e c341 419d f7a0 3e61 f7bc 3bec f7de 39e4 f6b5
+P 3683 f650 3347 f635 3e53 f62b 4b13 d262 4b7a 3477 4b1b 0e81 4b6a 0a2d 4b20 0631
+P 4b36 033c 4b24 0118 4b3b 0027 7231 007d 878c 4004 8869 b8a8 a13b 8163 a79c 7782
+P 0b48 d14c 3d26 cf0f 7a1b 9b21 ada2 64b1 ad53 7733 ad10 7b6d 99b9 75db 5ac9 6388
+P 4f28 60a1 4c26 686e 49bc 7ac9 47bf ca80 4421 f31c 41f3 f36b 3e48 f31f 3c27 f365
+P 39a1 f22f 3655 f22f 3f63 f249 4b1d cd00 4b70 2e74 6b01 0764 8762 045b 871b 0111
+P 8728 002b 872a 003e 8776 004b c83a 0061 ea77 3031 e8b5 8cc6 c7ec ad8f a545 9a84
+P 06d6 d2d9 13d9 af8d 5539 8f36 9d28 6dff aa04 4005 ad14 36e4 9af1 45ff 5cfb 72c3
+P 5267 7955 4f67 665e 4cf4 3afc 4afc 8bcd 4708 b80a 44f9 b925 4120 bb03 3f01 bd28
+P 3c5f be5c 3932 c034 5d32 c235 8734 ac1c 875c 4858 bb06 2e53 ea38 2c20 ea21 2b13
+P ea16 2945 ea4f 2817 ea3e 272a ea37 2651 ea3f 2965 e827 3223 c23d 69bd a783 7ec6
+F 7 0 64 4 6 1 24576 65536 0 5
+P c8a9 a0a9 c9a9 76a8 7fa8 38c0 2bd8 1034 3234 10dd 38dd 10dd 3e34 10dd 44dd 10dd
+P 4a34 10dd 50dd 10dd 5634 1034 5ddd 10dd 63dd 1e34 68a2 58da 5397 7016 4a16 7a16
+P 4b16 8016 6216 a816 5516 b516 3d16 b516 3e29 b5cd 38c4 67c4 29c4 23c4 10c4 23c4
+P 22c4 23c4 56c4 23c4 a924 2324 5624 23d2 3cd2 37d2 60d2 61d2 34d2 b0d2 36d2 ced2
+P c9a9 aba9 caa9 65a8 7fa8 4fb3 2bd5 49dd 31dd 3034 37dd 2add 3edd 2934 4434 28dd
+P 4add 2734 5034 26dd 56dd 25dd 5c34 24dd 62dd 2cdd 6772 3d98 5680 6516 4516 7616
+P 3c16 7616 5816 7616 5916 7616 4316 7616 1016 7616 10c4 4ec4 10c4 3bc4 1ec4 6ac4
+P 41c4 48c4 6bc4 3fc4 9d24 6e24 6e24 43d2 3ad2 43d2 10d2 71d2 2cd2 89d2 48d2 92d2
+P cca9 cea9 caa9 ceaa 7eaa ce83 2a41 c0dd 30dd 80dd 3634 7034 3ddd 6edd 43dd 6b34
+P 49dd 68dd 4fdd 6634 55dd 63dd 5cdd 6134 6234 43dd 67da 107c 5931 1016 5116 1016
+P 5016 1016 6716 1016 5d16 1016 4416 1016 3216 1016 1616 4916 10c4 89c4 2cc4 a8c4
+P 33c4 91c4 51c4 8bc4 9824 ab24 6324 8ed2 36d2 8ed2 17d2 a8d2 10d2 4ed2 2ad2 2bd2
+P cda9 cea9 c8a9 cea8 7cb0 cec0 29d8 c075 2f9e 82d3 35db 7177 3c3f 6f9e 42da 6cd9
+P 486e 6a9a 4ed6 67e0 5477 6541 5bd2 62dd 6178 443e 64a2 10da 2da1 1016 2c16 1016
+P 4416 1016 1016 1016 1616 1016 3a16 1016 6516 1016 3416 6116 1010 a2b6 44c1 83c4
+P 6cc4 9ac4 7ac4 a0c4 6324 8024 7124 9dd2 5dd2 9dd2 28d2 7cd2 38d2 3ed2 58d2 28d2
+K 6 2
+K 7 2
 N 0
diff -ruN a/tests/cases/reset.stim b/tests/cases/reset.stim
--- a/tests/cases/reset.stim
+++ b/tests/cases/reset.stim
@@ -4739,6 +4739,420 @@
 B 0 0 39ed2cd6
 B 0 0 48ed2ced
 B 0 1 b1ed34ed
+# OUTPUT_RANGE 0, line 2 late
+B 3 0 0f000000
+B 2 0 00000040
+B 2 0 01000006
+B 2 0 02000040
+B 2 0 03000004
+B 2 0 04000006
+B 2 0 05000001
+B 2 0 06003333
+B 2 0 07006000
+B 2 0 0800b000
+B 2 1 09010000
+# frame 6
+B 1 0 ce630463
+B 0 0 d3630463
+B 0 0 d4630463
+B 0 0 ccd09783
+B 0 0 cef3adf3
+B 0 0 a2f3adf3
+B 0 0 3983adf3
+B 0 0 3907ad83
+B 0 0 a2074707
+B 0 0 a2074307
+B 0 0 39073f07
+B 0 0 ff073b07
+B 0 0 ff073707
+B 0 0 ff833383
+B 0 0 ff1a2f83
+B 0 0 fffd2b37
+B 0 0 fefb4b0c
+B 0 0 20424b1e
+B 0 0 1bf04bc6
+B 0 0 15ac4beb
+B 0 0 10564b1d
+B 0 0 0a124bea
+B 0 0 053b4bc2
+B 0 0 bb424b3e
+B 0 0 bb48af45
+B 0 0 394ea34b
+B 0 0 bb558c52
+B 0 0 bb5b9258
+B 0 0 3962a45f
+B 0 0 3d68a165
+B 0 0 3f55ac6c
+B 0 1 4055a355
+B 0 0 d3630463
+B 0 0 d0630463
+B 0 0 ca630463
+B 0 0 d5635363
+B 0 0 d4f0ada3
+B 0 0 39f3adf3
+B 0 0 a283adf3
+B 0 0 a283ad83
+B 0 0 39074a07
+B 0 0 39074607
+B 0 0 a2074207
+B 0 0 fc073e07
+B 0 0 fc073a07
+B 0 0 fb833683
+B 0 0 fb0c3283
+B 0 0 fbc52eaf
+B 0 0 fbd34b1a
+B 0 0 1a034b8d
+B 0 0 148e4b4e
+B 0 0 0f354b84
+B 0 0 09cd4b0b
+B 0 0 03764b81
+B 0 0 00424b49
+B 0 0 39494b45
+B 0 0 bb4fa64c
+B 0 0 bb568252
+B 0 0 395c8c59
+B 0 0 bb628c5f
+B 0 0 bb69b866
+B 0 0 416fa26c
+B 0 0 4255a573
+B 0 1 4455a855
+B 0 0 c9d50462
+B 0 0 c87e0433
+B 0 0 cc8404f8
+B 0 0 ca301036
+B 0 0 d0e6aa6b
+B 0 0 a208adb7
+B 0 0 39e8adfd
+B 0 0 3904ad1d
+B 0 0 a2944d07
+B 0 0 a29b49ae
+B 0 0 3903450b
+B 0 0 f8f84132
+B 0 0 f8de3d0b
+B 0 0 f8fd39fa
+B 0 0 f77535a8
+B 0 0 f7493100
+B 0 0 f79d4b00
+B 0 0 13254b71
+B 0 0 0e004b97
+B 0 0 084a4b2d
+B 0 0 02004b57
+B 0 0 00004b26
+B 0 0 008c4b81
+B 0 0 bb194b7d
+B 0 0 39e7a34e
+B 0 0 bb55b12e
+B 0 0 bbf9afe2
+B 0 0 3960bbe5
+B 0 0 bbf3b921
+B 0 0 45318a34
+B 0 0 46c99ea6
+B 0 1 48c9b4c9
+B 0 0 cfbd0415
+B 0 0 c7f8043a
+B 0 0 d408043b
+B 0 0 d13d0436
+B 0 0 cc1d6611
+B 0 0 3981adda
+B 0 0 a20fad63
+B 0 0 a2ccad72
+B 0 0 390c50a5
+B 0 0 390a4ccc
+B 0 0 a2b94896
+B 0 0 f4244454
+B 0 0 f49640e1
+B 0 0 f4393c28
+B 0 0 f40038d1
+B 0 0 f36c3471
+B 0 0 f3004b21
+B 0 0 0d004b9a
+B 0 0 077e4b5e
+B 0 0 013e4b00
+B 0 0 00424b00
+B 0 0 002d4b88
+B 0 0 0097ea69
+B 0 0 bbf7eaa6
+B 0 0 bb30ba90
+B 0 0 39ca82b5
+B 0 0 bb149138
+B 0 0 bbc09433
+B 0 0 3920b5c4
+B 0 0 48e7b3ad
+B 0 0 4ac9887d
+B 0 1 4cc9b7c9
+B 0 0 c92904a0
+B 0 0 d38004cf
+B 0 0 d17e0408
+B 0 0 d3d204cc
+B 0 0 d11b2397
+B 0 0 a2f8ad47
+B 0 0 3915ad03
+B 0 0 39fdade0
+B 0 0 a26753f8
+B 0 0 a2604f57
+B 0 0 39fc4bf3
+B 0 0 f10747ca
+B 0 0 f02543f7
+B 0 0 f0033f05
+B 0 0 f0773b5d
+B 0 0 f04f3700
+B 0 0 ef0a4b56
+B 0 0 06004b4d
+B 0 0 0040ea8d
+B 0 0 0000ea1b
+B 0 0 0000ea74
+B 0 0 002fea66
+B 0 0 0008ea36
+B 0 0 3928ea05
+B 0 0 bb4eb8e7
+B 0 0 bb0592cd
+B 0 0 3979ae45
+B 0 0 bb03894b
+B 0 0 bb65a9be
+B 0 0 4c1283d4
+B 0 0 4ec9a912
+B 0 1 50c983c9
+B 0 0 c20404e5
+B 0 0 bd3104fb
+B 0 0 c5ce043a
+B 0 0 defb04fa
+B 0 0 596004e0
+B 0 0 2ff37a0d
+B 0 0 300dad1b
+B 0 0 32fdadd3
+B 0 0 335656f2
+B 0 0 344f5268
+B 0 0 35f94eeb
+B 0 0 56044abb
+B 0 0 5d3246fb
+B 0 0 64044203
+B 0 0 6b143e6e
+B 0 0 72003a97
+B 0 0 793cea00
+B 0 0 790aea93
+B 0 0 7500ea00
+B 0 0 712cea42
+B 0 0 6d31ea00
+B 0 0 6917ea00
+B 0 0 6578ea9d
+B 0 0 210fea68
+B 0 0 1cdba861
+B 0 0 16429e3e
+B 0 0 11f390d4
+B 0 0 0c4db6d8
+B 0 0 07e9b230
+B 0 0 13229146
+B 0 0 47c9ac92
+A 11225
+B 0 1 f2c9b8c9
+# OUTPUT_RANGE 1, line 2 late
+B 3 0 0f000001
+B 2 0 00000040
+B 2 0 01000006
+B 2 0 02000040
+B 2 0 03000004
+B 2 0 04000006
+B 2 0 05000001
+B 2 0 06003333
+B 2 0 07006000
+B 2 0 0800b000
+B 2 1 09010000
+# frame 7
+B 1 0 a6a9b9a9
+B 0 0 a6a90ea9
+B 0 0 02a9b9a9
+B 0 0 02a90ea9
+B 0 0 a6a9b9a9
+B 0 0 a6dd3c34
+B 0 0 00343ddd
+B 0 0 00dd3fdd
+B 0 0 00dd4034
+B 0 0 003442dd
+B 0 0 00dd43dd
+B 0 0 b7dd4534
+B 0 0 573446dd
+B 0 0 5716b616
+B 0 0 5716b516
+B 0 0 5716b416
+B 0 0 b516b316
+B 0 0 b5c4b2c4
+B 0 0 23c4b1c4
+B 0 0 23c4b0c4
+B 0 0 23c4afc4
+B 0 0 2324d224
+B 0 0 23d2d2d2
+B 0 0 80d2d2d2
+B 0 0 d2d2d2d2
+B 0 0 ccd2d2d2
+B 0 0 c6d2d2d2
+B 0 0 bfd2d2d2
+B 0 0 b924d224
+B 0 0 b38cfb8f
+B 0 0 6389f589
+B 0 1 638fee89
+B 0 0 a6a9cf67
+B 0 0 02a9c5a9
+B 0 0 02a9cfa9
+B 0 0 a6a9c8a9
+B 0 0 a6a9c8a9
+B 0 0 02342add
+B 0 0 00dd33dd
+B 0 0 00dd3c34
+B 0 0 003445dd
+B 0 0 00dd4edd
+B 0 0 00dd5734
+B 0 0 003460dd
+B 0 0 57dd69dd
+B 0 0 57165c16
+B 0 0 57165216
+B 0 0 b5168b16
+B 0 0 b5163c16
+B 0 0 b5c463c4
+B 0 0 23c450c4
+B 0 0 23c400c4
+B 0 0 23c400c4
+B 0 0 2324b324
+B 0 0 23d200d2
+B 0 0 80d293d2
+B 0 0 d1d200d2
+B 0 0 cbd253d2
+B 0 0 c5d200d2
+B 0 0 bed29dd2
+B 0 0 b8243dd2
+B 0 0 b2890088
+B 0 0 63909b88
+B 0 1 638d008a
+B 0 0 0269d449
+B 0 0 02a9c4a9
+B 0 0 a6a9cea9
+B 0 0 a6a9c9a9
+B 0 0 02a9cba9
+B 0 0 02dd2add
+B 0 0 00dd3334
+B 0 0 00343cdd
+B 0 0 00dd45dd
+B 0 0 00dd4d34
+B 0 0 003456dd
+B 0 0 00dd5fdd
+B 0 0 57dd6834
+B 0 0 b5162d16
+B 0 0 b5163816
+B 0 0 b5163116
+B 0 0 b5163f16
+B 0 0 b5c40016
+B 0 0 23c400c4
+B 0 0 23c417c4
+B 0 0 23c48bc4
+B 0 0 2324a324
+B 0 0 23d26bd2
+B 0 0 23d20fd2
+B 0 0 d1d25dd2
+B 0 0 cad252d2
+B 0 0 c4d2a6d2
+B 0 0 bed2aad2
+B 0 0 b7243fd2
+B 0 0 b1889188
+B 0 0 638c648b
+B 0 1 638b008d
+B 0 0 ce49c949
+B 0 0 cea9d06b
+B 0 0 cea9d0a9
+B 0 0 cea9c9a9
+B 0 0 cea9caa9
+B 0 0 cedd2934
+B 0 0 713432dd
+B 0 0 6edd3bdd
+B 0 0 6add4434
+B 0 0 66344ddd
+B 0 0 63dd56dd
+B 0 0 5fdd5f34
+B 0 0 0c3468dd
+B 0 0 0c168616
+B 0 0 0c163916
+B 0 0 0c16b116
+B 0 0 0c166a16
+B 0 0 0c160016
+B 0 0 3ac400c4
+B 0 0 f1c431c4
+B 0 0 3ac400c4
+B 0 0 f1249a24
+B 0 0 3ad22dd2
+B 0 0 f1d200d2
+B 0 0 2ad200d2
+B 0 0 30d270d2
+B 0 0 37d207d2
+B 0 0 3dd21ad2
+B 0 0 442401d2
+B 0 0 4a8d4e8b
+B 0 0 1a83008a
+B 0 1 1a877f8e
+B 0 0 ce49cc49
+B 0 0 ce6dc649
+B 0 0 cea9c5a9
+B 0 0 cea9d2a9
+B 0 0 cea9c7a9
+B 0 0 ce3428dd
+B 0 0 73dd31dd
+B 0 0 6fdd3a34
+B 0 0 6b3443dd
+B 0 0 68dd4cdd
+B 0 0 64dd5534
+B 0 0 60345edd
+B 0 0 0cdd67dd
+B 0 0 0c160016
+B 0 0 0c166f16
+B 0 0 0c160016
+B 0 0 0c161016
+B 0 0 0c167b16
+B 0 0 f1c40016
+B 0 0 3ac42fc4
+B 0 0 f1c48cc4
+B 0 0 3a249c24
+B 0 0 f1d26fd2
+B 0 0 3ad23ed2
+B 0 0 26d200d2
+B 0 0 2dd25cd2
+B 0 0 34d2add2
+B 0 0 3ad299d2
+B 0 0 4124a5d2
+B 0 0 47810b85
+B 0 0 df8a2091
+B 0 1 df8a3887
+B 0 0 ce49d449
+B 0 0 ce49c649
+B 0 0 cea9c66e
+B 0 0 cea9c7a9
+B 0 0 cea9c4a9
+B 0 0 cedd27dd
+B 0 0 74dd3034
+B 0 0 703439dd
+B 0 0 6ddd42dd
+B 0 0 69dd4b34
+B 0 0 653454dd
+B 0 0 62dd5ddd
+B 0 0 0cdd6634
+B 0 0 0c163c16
+B 0 0 0c161016
+B 0 0 0c160016
+B 0 0 0c166516
+B 0 0 0c165916
+B 0 0 3a160016
+B 0 0 f1c479c4
+B 0 0 3ac474c4
+B 0 0 f1240024
+B 0 0 3ad28cd2
+B 0 0 f1d200d2
+B 0 0 23d2a9d2
+B 0 0 2ad2b3d2
+B 0 0 30d200d2
+B 0 0 37d2a0d2
+B 0 0 3d244224
+B 0 0 44897c89
+B 0 0 1a85778a
+A 11870
+B 0 1 1a82008c
+# reset after OUTPUT_RANGE 1, then an unready frame
+R 12130 4
 T 1600 128 2
 T 1989 128 10
 T 3402 128 6
@@ -4747,4 +5161,8 @@
 T 7734 128 10
 T 9147 128 6
 T 10048 128 6
-E 10976
+T 10949 128 4
+T 11594 128 4
+T 12436 2048 2
+T 18585 2048 2
+E 22777
