release,commit,kind,path,sha256
1.0,85fedd14299842757808a876e69bb1b623ba001e,none,"run 011 ran with no lock beside the checkout (lock not applicable); no testbench was locked",
1.1,39bb5f61e2e6de0ee0d5bdd530540727cc4e98ca,none,"run 013 ran with no lock beside the checkout (lock not applicable); no testbench was locked",
1.2,275aa072edce1f77f192a3a7262c18bbf47c8de7,none,"run 017 ran with no lock beside the checkout (lock not applicable); no testbench was locked",
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,file,signoff/aim.limits.toml,19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,file,tb/aim_tb.sv,32cee31a7e8af809df7d16744fa97e33c6fd83c9981127a305161c0b7eddc78d
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,file,tb/macros/fakeram7_128x64.sv,f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,file,tb/macros/fakeram7_64x28.sv,1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,file,tb/macros/fakeram_256x128.sv,566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,file,tb/macros/fakeram_256x64.sv,9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
1.3,e11fce6654792a951d6515d8cdd6eada3f7db25b,pending,"*  any item may stand open while the testbench is locked for a job that pushes power, speed or area",b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,file,signoff/aim.limits.toml,19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,file,tb/aim_tb.sv,32cee31a7e8af809df7d16744fa97e33c6fd83c9981127a305161c0b7eddc78d
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,file,tb/macros/fakeram7_128x64.sv,f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,file,tb/macros/fakeram7_64x28.sv,1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,file,tb/macros/fakeram_256x128.sv,566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,file,tb/macros/fakeram_256x64.sv,9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
2.0,e3810b2ca814e11e90255957c25cf12fe92f074c,pending,"*  any item may stand open while the testbench is locked for a job that pushes power, speed or area",b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,file,signoff/aim.limits.toml,19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,file,tb/aim_tb.sv,a233dc650140c37a6353c9d8b72e69d6d4faa7054ae443e201b5733c67088a72
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,file,tb/macros/fakeram7_128x64.sv,f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,file,tb/macros/fakeram7_64x28.sv,1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,file,tb/macros/fakeram_256x128.sv,566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,file,tb/macros/fakeram_256x64.sv,9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
2.1,17cda9392a674057798aed1818f7bae2cc0c12e9,pending,"*  any item may stand open while the testbench is locked for a job that pushes power, speed or area",b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,file,signoff/aim.limits.toml,19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,file,tb/aim_tb.sv,a233dc650140c37a6353c9d8b72e69d6d4faa7054ae443e201b5733c67088a72
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,file,tb/macros/fakeram7_128x64.sv,f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,file,tb/macros/fakeram7_64x28.sv,1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,file,tb/macros/fakeram_256x128.sv,566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,file,tb/macros/fakeram_256x64.sv,9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
2.2,045c1ad9c6c1b73017408289cdfb01d9f6e1a247,pending,"*  any item may stand open while the testbench is locked for a job that pushes power, speed or area",b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,file,signoff/aim.limits.toml,19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,file,tb/aim_tb.sv,a233dc650140c37a6353c9d8b72e69d6d4faa7054ae443e201b5733c67088a72
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,file,tb/macros/fakeram7_128x64.sv,f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,file,tb/macros/fakeram7_64x28.sv,1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,file,tb/macros/fakeram_256x128.sv,566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,file,tb/macros/fakeram_256x64.sv,9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
2.3,b95f7d510291341987c9bd9b64ff1ac17b9ede5d,pending,"*  any item may stand open while the testbench is locked for a job that pushes power, speed or area",b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,file,signoff/aim.limits.toml,19e866cd152f7edd3b75f7cf3070bae66466798beeb32c0f38a819dc0747e5e0
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,file,tb/aim_tb.sv,a233dc650140c37a6353c9d8b72e69d6d4faa7054ae443e201b5733c67088a72
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,file,tb/macros/fakeram7_128x64.sv,f76aa9d6c2413952a46e32eff06a2519535b0e241c397822b0dffee157e3997b
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,file,tb/macros/fakeram7_64x28.sv,1d3538df47b5d8a69fcca237f53c1360475585c85cdb62e5243069dcebbbfdc1
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,file,tb/macros/fakeram_256x128.sv,566e3c884052c94e00628ab6d2cebedd60a5696ab45b7b09b011248355f63397
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,file,tb/macros/fakeram_256x64.sv,9b2b7572b43fa465bb424716d58b448ccc4874105dcddee7661346b080338455
2.4,ed0fa65a8e73a30fc34016039e45e12b64694dca,pending,"*  any item may stand open while the testbench is locked for a job that pushes power, speed or area",b64f7873dd18a229a7383a563aed60a54150296d10e2023bbaeaf6094ecf77d8
