# Written by make eco-frozen (flow/ldc_top_eco/frozen_table.py) from the
# ECO stage's report: rerun it after a change of the ECO, and commit the result.

[frozen]
start = "build/ldc_top/final/ldc_top.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_20551_",
  "_20552_",
  "_20553_",
  "_20555_",
  "_20556_",
  "_20558_",
  "_20726_",
  "_20798_",
  "_20874_",
  "_22627_",
  "_22634_",
  "_22635_",
  "_22636_",
  "_22637_",
  "_22638_",
  "_22639_",
  "_22640_",
  "_22641_",
  "_22642_",
  "_22643_",
  "_22648_",
  "_22649_",
  "_22650_",
  "hold7260",
  "hold7261",
  "hold7262",
  "hold7263",
  "hold7264",
  "hold7265",
  "hold7834",
  "hold7835",
  "hold7836",
  "hold7837",
  "hold7838",
  "hold7839",
  "hold7840",
  "hold7841",
  "hold7842",
  "hold7843",
  "hold7844",
  "hold7845",
  "hold7846",
  "hold7847",
  "hold7848",
  "hold7849",
  "hold7850",
  "hold7851",
  "hold7852",
  "hold7853",
  "hold7854",
  "hold7855",
  "hold7856",
  "hold7857",
  "hold7858",
  "hold7859",
  "hold7860",
  "hold7861",
  "hold7862",
  "hold7863",
  "hold7864",
  "hold7865",
  "hold7866",
  "hold7867",
  "hold7868",
  "hold7869",
  "hold7870",
  "hold7871",
  "hold7872",
  "hold7873",
  "hold7874",
  "hold7875",
  "hold7876",
  "hold7877",
  "hold7878",
  "hold7879",
  "hold7880",
  "hold7881",
  "hold7882",
  "hold7883",
  "hold7884",
  "hold7885",
  "hold7886",
  "hold7887",
  "hold7888",
  "hold7889",
  "hold7890",
  "hold7891",
  "hold7892",
  "hold7893",
  "hold7894",
  "hold7895",
  "hold7896",
  "hold7897",
  "hold7898",
  "hold7899",
  "hold7900",
  "hold7901",
  "hold7902",
  "hold7903",
  "hold7904",
  "hold7905",
  "hold7906",
  "hold7907",
  "hold7908",
  "hold7909",
  "hold7910",
  "hold7911",
  "hold7912",
  "hold7914",
  "hold7915",
  "hold7916",
  "hold7917",
  "hold7918",
  "hold7919",
  "hold7920",
  "hold7921",
  "hold7922",
  "hold7923",
  "hold7924",
  "hold7925",
  "hold7926",
  "hold7927",
  "hold7928",
  "hold7929",
  "hold7931",
  "hold7932",
  "hold7933",
  "hold7934",
  "hold7935",
  "hold7936",
  "hold7937",
  "hold7938",
  "hold7941",
  "hold7943",
  "hold7944",
  "hold7999",
  "hold8006",
  "hold8467",
  "rebuffer2308",
  "rebuffer2309",
  "rebuffer2310",
  "rebuffer2311",
  "rebuffer2312",
  "rebuffer2313",
  "rebuffer2314",
  "rebuffer2315",
  "rebuffer2316",
  "rebuffer2317",
  "rebuffer2328",
  "rebuffer2333",
  "rebuffer2334",
  "rebuffer2335",
  "rebuffer2336",
  "rebuffer2337",
  "rebuffer2338",
  "rebuffer2339",
  "rebuffer2340",
  "rebuffer2341",
  "rebuffer2342",
  "rebuffer2343",
  "rebuffer2344",
  "rebuffer2345",
  "rebuffer2346",
  "rebuffer2347",
  "rebuffer2348",
  "rebuffer2349",
  "rebuffer2350",
  "rebuffer2351",
  "rebuffer2352",
  "rebuffer2353",
  "rebuffer2354",
  "rebuffer2355",
  "rebuffer2356",
  "rebuffer2357",
  "rebuffer2358",
  "rebuffer2359",
  "rebuffer2360",
  "rebuffer2361",
  "rebuffer2362",
  "rebuffer2363",
  "rebuffer2364",
  "rebuffer2365",
  "rebuffer2366",
  "rebuffer2367",
  "rebuffer2368",
  "rebuffer2371",
  "rebuffer2372",
  "rebuffer2373",
  "rebuffer2374",
  "rebuffer2377",
  "rebuffer2378",
  "rebuffer2381",
  "rebuffer2382",
  "rebuffer2383",
  "rebuffer2384",
  "rebuffer2385",
  "rebuffer2386",
  "rebuffer2387",
  "rebuffer2388",
  "rebuffer2389",
  "rebuffer2390",
  "rebuffer2391",
  "rebuffer2392",
  "rebuffer2393",
  "rebuffer2394",
  "rebuffer2395",
  "rebuffer2396",
  "rebuffer2397",
  "rebuffer4954",
  "rebuffer4955",
  "rebuffer4956",
  "rebuffer4957",
  "rebuffer4958",
  "rebuffer4959",
  "rebuffer4960",
  "rebuffer4961",
  "rebuffer4962",
  "rebuffer4963",
  "rebuffer4964",
  "rebuffer4965",
  "rebuffer6953",
  "rebuffer7315",
]
reason = "Release 1.2 is a functional ECO on the routed release 1.1 top. The exceptions are the 222 start cells that the ECO removed: gates, buffers and hold delay cells of the old odd-beat, store write-data, response and interrupt cones, which no longer reached a load once those pins took their new cones. New cells are not start cells, and no start cell may move or change size."
