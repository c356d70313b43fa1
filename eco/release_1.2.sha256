# Release 1.2's routed databases, GDS and DEF, from make at 2280ce3 (run 39's layout)
# and again from a clean make of 2280ce3 on 2026-12-25; sha256sum -c format.
2595cff19fbe97bd733bff35ef5f4b58540bf66c814f0f63b001f67d0a90cdba  build/stawell/final.def
2400974744ef6dc73bb98eaec617230d58a32b9e10d4b48a2382dcb4bcdc8748  build/stawell/final.gds
32c0daa6a3bcf46e6c80a8fc974db7c1e7c4f7c0d853524bbd87898f56ae19a5  build/stawell/9_eco.odb
0ffd8cf215be376a323498c45bd93f0861d3da12dfeb70043b13998af441363a  build/stawell_lane/final.def
a1f823ecf9dfe5f10f9ad63ba476f698117ea6b21126cf48a435440d8f6455b3  build/stawell_lane/final.gds
