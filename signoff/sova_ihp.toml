include = "signoff/sova_ihp.limits.toml"
design = "designs/sova_ihp.json"

# layout stage that the layout and logic checks read; -D layout=3_scan judges the placed design
[vars]
layout = "9_eco"

[files]
synth = "build/ihp/synth/netlist.v"
def = "build/ihp/$layout.def"
gds = "build/ihp/$layout.gds"

# the engineering change of release 1.2 against the final layout of release 1.1, rebuilt from its commit
[frozen]
start = "build/start/ihp/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the new registers join the clock tree and the old extrinsic registers leave it, and the cells that
# only the old extrinsic and read-data logic used are removed (the list that the change stage writes,
# build/ihp/eco_removed.txt)
except = [
  "u_apb_regs.config_ext_scale*",
  "u_config_sync.config_ext_scale*",
  "u_config_sync.config_hold[21]*",
  "u_config_sync.config_hold[22]*",
  "u_llr_input.step_ext_scale*",
  "u_llr_store.store_ext_scale*",
  "u_llr_store.*.stored[13]*",
  "u_llr_store.*.stored[14]*",
  "u_output_stage.out_difference_*",
  "u_output_stage.out_ext_scale*",
  "u_output_stage.out_ext_*",
  "eco_clock_*",
  "u_ext_fifo._1589_",
  "u_ext_fifo._1652_",
  "u_ext_fifo._1684_",
  "u_ext_fifo._1712_",
  "u_ext_fifo._1739_",
  "u_ext_fifo._1765_",
  "u_ext_fifo._1790_",
  "u_ext_fifo._1819_",
  "u_ext_fifo._1845_",
  "u_ext_fifo._1870_",
  "u_ext_fifo._1935_",
  "u_ext_fifo._1939_",
  "u_ext_fifo._1941_",
  "u_ext_fifo._1944_",
  "u_ext_fifo._1947_",
  "u_ext_fifo._1951_",
  "u_ext_fifo._1954_",
  "u_ext_fifo._1955_",
  "u_ext_fifo._1958_",
  "u_ext_fifo._1963_",
  "u_ext_fifo._1973_",
  "u_ext_fifo._1977_",
  "u_ext_fifo._1979_",
  "u_ext_fifo._1981_",
  "u_ext_fifo._1983_",
  "u_ext_fifo._1985_",
  "u_ext_fifo._1991_",
  "u_ext_fifo._1994_",
  "u_ext_fifo._1996_",
  "u_ext_fifo._1999_",
  "u_ext_fifo._2009_",
  "u_ext_fifo._2011_",
  "u_ext_fifo._2013_",
  "u_ext_fifo._2016_",
  "u_ext_fifo._2018_",
  "u_ext_fifo._2020_",
  "u_ext_fifo._2023_",
  "u_ext_fifo._2024_",
  "u_ext_fifo._2026_",
  "u_ext_fifo._2028_",
  "u_ext_fifo._2039_",
  "u_ext_fifo._2041_",
  "u_ext_fifo._2044_",
  "u_ext_fifo._2046_",
  "u_ext_fifo._2048_",
  "u_ext_fifo._2050_",
  "u_ext_fifo._2053_",
  "u_ext_fifo._2054_",
  "u_ext_fifo._2057_",
  "u_ext_fifo._2058_",
  "u_ext_fifo._2067_",
  "u_ext_fifo._2071_",
  "u_ext_fifo._2073_",
  "u_ext_fifo._2074_",
  "u_ext_fifo._2076_",
  "u_ext_fifo._2078_",
  "u_ext_fifo._2080_",
  "u_ext_fifo._2083_",
  "u_ext_fifo._2084_",
  "u_ext_fifo._2087_",
  "u_ext_fifo._2097_",
  "u_ext_fifo._2098_",
  "u_ext_fifo._2100_",
  "u_ext_fifo._2102_",
  "u_ext_fifo._2104_",
  "u_ext_fifo._2107_",
  "u_ext_fifo._2109_",
  "u_ext_fifo._2110_",
  "u_ext_fifo._2113_",
  "u_ext_fifo._2115_",
  "u_ext_fifo._2123_",
  "u_ext_fifo._2125_",
  "u_ext_fifo._2128_",
  "u_ext_fifo._2130_",
  "u_ext_fifo._2132_",
  "u_ext_fifo._2134_",
  "u_ext_fifo._2136_",
  "u_ext_fifo._2138_",
  "u_ext_fifo._2140_",
  "u_ext_fifo._2143_",
  "u_ext_fifo._2151_",
  "u_ext_fifo._2154_",
  "u_ext_fifo._2155_",
  "u_ext_fifo._2159_",
  "u_ext_fifo._2162_",
  "u_ext_fifo._2163_",
  "u_ext_fifo._2165_",
  "u_ext_fifo._2168_",
  "u_ext_fifo._2169_",
  "u_ext_fifo._2172_",
  "remap38512",
  "u_ext_fifo._2185_",
  "u_ext_fifo._2187_",
  "u_ext_fifo._2191_",
  "u_ext_fifo._2194_",
  "u_ext_fifo._2197_",
  "u_ext_fifo._2200_",
  "u_ext_fifo._2202_",
  "u_ext_fifo._2205_",
  "u_ext_fifo._2208_",
  "u_ext_fifo._2218_",
  "u_ext_fifo._2221_",
  "u_ext_fifo._2223_",
  "u_ext_fifo._2225_",
  "u_ext_fifo._2228_",
  "u_ext_fifo._2231_",
  "u_ext_fifo._2233_",
  "u_ext_fifo._2235_",
  "u_ext_fifo._2237_",
  "u_ext_fifo._2240_",
  "u_ext_fifo._2249_",
  "u_ext_fifo._2251_",
  "u_ext_fifo._2253_",
  "u_ext_fifo._2255_",
  "u_ext_fifo._2257_",
  "u_ext_fifo._2259_",
  "u_ext_fifo._2261_",
  "u_ext_fifo._2264_",
  "u_ext_fifo._2267_",
  "u_ext_fifo._2268_",
  "u_ext_fifo._2279_",
  "u_ext_fifo._2282_",
  "u_ext_fifo._2285_",
  "u_ext_fifo._2288_",
  "u_ext_fifo._2289_",
  "u_ext_fifo._2291_",
  "u_ext_fifo._2294_",
  "u_ext_fifo._2297_",
  "u_ext_fifo._2299_",
  "u_ext_fifo._2301_",
  "u_ext_fifo._2312_",
  "u_ext_fifo._2315_",
  "u_ext_fifo._2316_",
  "u_ext_fifo._2318_",
  "u_ext_fifo._2321_",
  "u_ext_fifo._2323_",
  "u_ext_fifo._2324_",
  "u_ext_fifo._2326_",
  "u_ext_fifo._2328_",
  "u_ext_fifo._2331_",
  "u_ext_fifo._2339_",
  "u_ext_fifo._2342_",
  "u_ext_fifo._2344_",
  "u_ext_fifo._2346_",
  "u_ext_fifo._2348_",
  "u_ext_fifo._2350_",
  "u_ext_fifo._2352_",
  "u_ext_fifo._2354_",
  "u_ext_fifo._2356_",
  "u_ext_fifo._2358_",
  "u_ext_fifo._2366_",
  "u_ext_fifo._2370_",
  "u_ext_fifo._2373_",
  "u_ext_fifo._2374_",
  "u_ext_fifo._2376_",
  "u_ext_fifo._2378_",
  "u_ext_fifo._2381_",
  "u_ext_fifo._2383_",
  "u_ext_fifo._2384_",
  "u_ext_fifo._2386_",
  "u_ext_fifo._2397_",
  "u_ext_fifo._2401_",
  "u_ext_fifo._2402_",
  "u_ext_fifo._2404_",
  "u_ext_fifo._2406_",
  "u_ext_fifo._2408_",
  "u_ext_fifo._2410_",
  "u_ext_fifo._2412_",
  "u_ext_fifo._2414_",
  "u_ext_fifo._2416_",
  "u_ext_fifo._2427_",
  "u_ext_fifo._2431_",
  "u_ext_fifo._2433_",
  "u_ext_fifo._2436_",
  "u_ext_fifo._2437_",
  "u_ext_fifo._2439_",
  "u_ext_fifo._2444_",
  "u_ext_fifo._2446_",
  "u_ext_fifo._2448_",
  "u_ext_fifo._2456_",
  "u_ext_fifo._2460_",
  "u_ext_fifo._2462_",
  "u_ext_fifo._2465_",
  "u_ext_fifo._2467_",
  "u_ext_fifo._2468_",
  "u_ext_fifo._2470_",
  "u_ext_fifo._2474_",
  "u_ext_fifo._2475_",
  "u_ext_fifo._2477_",
  "u_ext_fifo._2486_",
  "u_ext_fifo._2489_",
  "u_ext_fifo._2491_",
  "u_ext_fifo._2493_",
  "u_ext_fifo._2495_",
  "u_ext_fifo._2497_",
  "u_ext_fifo._2499_",
  "u_ext_fifo._2501_",
  "u_ext_fifo._2503_",
  "u_ext_fifo._2505_",
  "u_ext_fifo._2513_",
  "u_ext_fifo._2517_",
  "u_ext_fifo._2519_",
  "u_ext_fifo._2521_",
  "u_ext_fifo._2523_",
  "u_ext_fifo._2525_",
  "u_ext_fifo._2527_",
  "u_ext_fifo._2529_",
  "u_ext_fifo._2532_",
  "u_ext_fifo._2533_",
  "u_ext_fifo._2543_",
  "u_ext_fifo._2545_",
  "u_ext_fifo._2548_",
  "u_ext_fifo._2549_",
  "u_ext_fifo._2551_",
  "u_ext_fifo._2554_",
  "u_ext_fifo._2556_",
  "u_ext_fifo._2557_",
  "u_ext_fifo._2560_",
  "u_ext_fifo._2561_",
  "u_ext_fifo._2571_",
  "u_ext_fifo._2573_",
  "u_ext_fifo._2575_",
  "u_ext_fifo._2578_",
  "u_ext_fifo._2579_",
  "u_ext_fifo._2581_",
  "u_ext_fifo._2583_",
  "u_ext_fifo._2585_",
  "u_ext_fifo._2588_",
  "u_ext_fifo._2589_",
  "u_ext_fifo._2599_",
  "u_ext_fifo._2601_",
  "u_ext_fifo._2603_",
  "u_ext_fifo._2605_",
  "u_ext_fifo._2607_",
  "u_ext_fifo._2610_",
  "u_ext_fifo._2611_",
  "u_ext_fifo._2613_",
  "u_ext_fifo._2616_",
  "u_ext_fifo._2617_",
  "u_ext_fifo._2626_",
  "u_ext_fifo._2629_",
  "u_ext_fifo._2631_",
  "u_ext_fifo._1943_",
  "u_ext_fifo._2635_",
  "u_ext_fifo._2637_",
  "u_ext_fifo._2639_",
  "u_ext_fifo._2641_",
  "u_ext_fifo._2644_",
  "u_ext_fifo._2646_",
  "u_ext_fifo._2654_",
  "u_ext_fifo._2658_",
  "u_ext_fifo._2660_",
  "u_ext_fifo._2663_",
  "u_ext_fifo._2665_",
  "u_ext_fifo._2668_",
  "u_ext_fifo._2671_",
  "u_ext_fifo._2673_",
  "u_ext_fifo._2676_",
  "u_ext_fifo._2677_",
  "u_ext_fifo._2685_",
  "u_ext_fifo._2688_",
  "u_ext_fifo._2691_",
  "u_ext_fifo._2694_",
  "u_ext_fifo._2695_",
  "u_ext_fifo._2697_",
  "u_ext_fifo._2700_",
  "u_ext_fifo._2702_",
  "u_ext_fifo._2704_",
  "u_ext_fifo._2706_",
  "u_ext_fifo._2713_",
  "u_ext_fifo._2718_",
  "u_ext_fifo._2721_",
  "u_ext_fifo._2722_",
  "u_ext_fifo._2724_",
  "u_ext_fifo._2727_",
  "u_ext_fifo._2728_",
  "u_ext_fifo._2731_",
  "u_ext_fifo._2733_",
  "u_ext_fifo._2735_",
  "u_ext_fifo._2743_",
  "u_ext_fifo._2747_",
  "u_ext_fifo._2749_",
  "u_ext_fifo._2751_",
  "u_ext_fifo._2752_",
  "u_ext_fifo._2754_",
  "u_ext_fifo._2756_",
  "u_ext_fifo._2758_",
  "u_ext_fifo._2760_",
  "u_ext_fifo._2763_",
  "u_ext_fifo._2771_",
  "u_ext_fifo._2775_",
  "u_ext_fifo._2776_",
  "u_ext_fifo._2779_",
  "u_ext_fifo._2781_",
  "u_ext_fifo._2782_",
  "u_ext_fifo._2785_",
  "u_ext_fifo._2786_",
  "u_ext_fifo._2789_",
  "u_ext_fifo._2791_",
  "u_ext_fifo._2800_",
  "u_ext_fifo._2802_",
  "u_ext_fifo._2807_",
  "u_ext_fifo._2809_",
  "u_ext_fifo._2810_",
  "u_ext_fifo._2813_",
  "u_ext_fifo._2814_",
  "u_ext_fifo._2817_",
  "u_ext_fifo._2818_",
  "u_ext_fifo._2827_",
  "u_ext_fifo._2830_",
  "u_ext_fifo._2835_",
  "u_ext_fifo._2836_",
  "u_ext_fifo._2838_",
  "u_ext_fifo._2843_",
  "u_ext_fifo._2844_",
  "u_ext_fifo._2846_",
  "u_ext_fifo._2856_",
  "u_ext_fifo._2858_",
  "u_ext_fifo._2860_",
  "u_ext_fifo._2862_",
  "u_ext_fifo._2865_",
  "u_ext_fifo._2866_",
  "u_ext_fifo._2868_",
  "u_ext_fifo._2870_",
  "u_ext_fifo._2872_",
  "u_ext_fifo._2874_",
  "u_apb_regs._297_",
  "u_apb_regs._299_",
  "u_ext_fifo._2096_",
  "u_output_stage._283_",
  "u_output_stage._285_",
  "u_output_stage._287_",
  "u_output_stage._289_",
  "u_output_stage._290_",
  "u_output_stage._359_",
  "u_ext_fifo._1953_",
  "u_ext_fifo._2108_",
  "u_output_stage._362_",
  "u_output_stage._364_",
  "u_output_stage._366_",
  "u_ext_fifo._1962_",
  "u_output_stage._368_",
  "u_apb_regs._296_",
  "u_apb_regs._298_",
  "u_ext_fifo._1583_",
  "u_ext_fifo._1651_",
  "u_ext_fifo._1678_",
  "u_ext_fifo._1709_",
  "u_ext_fifo._1736_",
  "u_ext_fifo._1762_",
  "u_ext_fifo._1789_",
  "u_ext_fifo._1814_",
  "u_ext_fifo._1842_",
  "u_ext_fifo._1869_",
  "u_ext_fifo._1946_",
  "u_ext_fifo._1998_",
  "u_ext_fifo._2022_",
  "u_ext_fifo._2052_",
  "u_ext_fifo._2056_",
  "u_ext_fifo._2070_",
  "u_ext_fifo._2072_",
  "u_ext_fifo._2082_",
  "u_ext_fifo._2086_",
  "u_ext_fifo._2106_",
  "u_ext_fifo._2112_",
  "u_ext_fifo._2114_",
  "u_ext_fifo._2142_",
  "u_ext_fifo._2153_",
  "u_ext_fifo._2161_",
  "u_ext_fifo._2167_",
  "u_ext_fifo._2171_",
  "u_ext_fifo._2239_",
  "u_ext_fifo._2266_",
  "u_ext_fifo._2278_",
  "u_ext_fifo._2280_",
  "u_ext_fifo._2287_",
  "u_ext_fifo._2296_",
  "u_ext_fifo._2298_",
  "u_ext_fifo._2311_",
  "u_ext_fifo._2314_",
  "u_ext_fifo._2320_",
  "u_ext_fifo._2322_",
  "u_ext_fifo._2330_",
  "u_ext_fifo._2337_",
  "u_ext_fifo._2338_",
  "u_ext_fifo._2372_",
  "u_ext_fifo._2380_",
  "u_ext_fifo._2382_",
  "u_ext_fifo._2400_",
  "u_ext_fifo._2426_",
  "u_ext_fifo._2430_",
  "u_ext_fifo._2435_",
  "u_ext_fifo._2443_",
  "u_ext_fifo._2464_",
  "u_ext_fifo._2466_",
  "u_ext_fifo._2473_",
  "u_ext_fifo._2531_",
  "u_ext_fifo._2542_",
  "u_ext_fifo._2547_",
  "u_ext_fifo._2553_",
  "u_ext_fifo._2555_",
  "u_ext_fifo._2559_",
  "u_ext_fifo._2577_",
  "u_ext_fifo._2587_",
  "u_ext_fifo._2598_",
  "u_ext_fifo._2609_",
  "u_ext_fifo._2615_",
  "u_ext_fifo._2643_",
  "u_ext_fifo._2645_",
  "u_ext_fifo._2657_",
  "u_ext_fifo._2659_",
  "u_ext_fifo._2662_",
  "u_ext_fifo._2667_",
  "u_ext_fifo._2670_",
  "u_ext_fifo._2672_",
  "u_ext_fifo._2675_",
  "u_ext_fifo._2693_",
  "u_ext_fifo._2699_",
  "u_ext_fifo._2701_",
  "u_ext_fifo._2703_",
  "u_ext_fifo._2705_",
  "u_ext_fifo._2720_",
  "u_ext_fifo._2726_",
  "u_ext_fifo._2730_",
  "u_ext_fifo._2732_",
  "u_ext_fifo._2734_",
  "u_ext_fifo._2746_",
  "u_ext_fifo._2748_",
  "u_ext_fifo._2750_",
  "u_ext_fifo._2762_",
  "u_ext_fifo._2774_",
  "u_ext_fifo._2778_",
  "u_ext_fifo._2780_",
  "u_ext_fifo._2784_",
  "u_ext_fifo._2788_",
  "u_ext_fifo._2790_",
  "u_ext_fifo._2799_",
  "u_ext_fifo._2806_",
  "u_ext_fifo._2808_",
  "u_ext_fifo._2812_",
  "u_ext_fifo._2816_",
  "u_ext_fifo._2834_",
  "u_ext_fifo._2842_",
  "u_ext_fifo._2855_",
  "u_ext_fifo._2864_",
  "u_output_stage._278_",
  "u_output_stage._281_",
  "u_output_stage._282_",
  "u_output_stage._284_",
  "u_output_stage._286_",
  "u_output_stage._288_",
  "u_output_stage._357_",
  "u_output_stage._358_",
  "u_output_stage._360_",
  "u_output_stage._361_",
  "u_output_stage._363_",
  "u_output_stage._365_",
  "u_output_stage._367_",
  "rebuffer35931",
  "rebuffer35934",
  "rebuffer35935",
  "rebuffer35938",
  "rebuffer35939",
  "rebuffer35940",
  "rebuffer35942",
  "rebuffer35947",
  "rebuffer35949",
  "rebuffer37466",
  "rebuffer37538",
  "rebuffer37633",
  "rebuffer39305",
  "rebuffer42437",
  "fanout46846",
  "fanout46967",
  "fanout46968",
  "fanout47038",
  "fanout47039",
  "fanout47076",
  "fanout47160",
  "fanout47202",
  "u_apb_regs._283_",
  "u_ext_fifo._1509_",
  "u_ext_fifo._1530_",
  "u_ext_fifo._1548_",
  "u_ext_fifo._1571_",
  "u_ext_fifo._1585_",
  "u_ext_fifo._1619_",
  "u_ext_fifo._1635_",
  "u_ext_fifo._1647_",
  "u_ext_fifo._1671_",
  "u_ext_fifo._1677_",
  "u_ext_fifo._1681_",
  "u_ext_fifo._1701_",
  "u_ext_fifo._1707_",
  "u_ext_fifo._1708_",
  "u_ext_fifo._1711_",
  "u_ext_fifo._1720_",
  "u_ext_fifo._1725_",
  "u_ext_fifo._1730_",
  "u_ext_fifo._1735_",
  "u_ext_fifo._1746_",
  "u_ext_fifo._1751_",
  "u_ext_fifo._1756_",
  "u_ext_fifo._1761_",
  "u_ext_fifo._1782_",
  "u_ext_fifo._1788_",
  "u_ext_fifo._1803_",
  "u_ext_fifo._1808_",
  "u_ext_fifo._1813_",
  "u_ext_fifo._1816_",
  "u_ext_fifo._1818_",
  "u_ext_fifo._1835_",
  "u_ext_fifo._1841_",
  "u_ext_fifo._1852_",
  "u_ext_fifo._1857_",
  "u_ext_fifo._1862_",
  "u_ext_fifo._1867_",
  "u_ext_fifo._2190_",
  "u_ext_fifo._2193_",
  "u_ext_fifo._2207_",
  "u_ext_fifo._2227_",
  "u_ext_fifo._2230_",
  "u_ext_fifo._2246_",
  "u_ext_fifo._2300_",
  "u_ext_fifo._2568_",
  "u_ext_fifo._2716_",
  "u_output_stage._269_",
  "u_output_stage._277_",
  "u_output_stage._280_",
  "u_output_stage._343_",
  "u_output_stage._355_",
  "u_output_stage._356_",
  "fanout34448",
  "rebuffer35933",
  "rebuffer35945",
  "rebuffer35946",
  "rebuffer42434",
  "rebuffer42436",
  "fanout46940",
  "u_ext_fifo._1508_",
  "u_ext_fifo._1604_",
  "u_ext_fifo._1618_",
  "u_ext_fifo._1661_",
  "u_ext_fifo._1666_",
  "u_ext_fifo._1676_",
  "u_ext_fifo._1691_",
  "u_ext_fifo._1696_",
  "u_ext_fifo._1710_",
  "u_ext_fifo._1724_",
  "u_ext_fifo._1745_",
  "u_ext_fifo._1772_",
  "u_ext_fifo._1777_",
  "u_ext_fifo._1787_",
  "u_ext_fifo._1797_",
  "u_ext_fifo._1802_",
  "u_ext_fifo._1825_",
  "u_ext_fifo._1830_",
  "u_ext_fifo._1840_",
  "u_ext_fifo._1851_",
  "u_ext_fifo._1937_",
  "u_ext_fifo._1957_",
  "u_ext_fifo._2180_",
  "u_output_stage._261_",
  "u_output_stage._279_",
  "u_output_stage._352_",
  "u_output_stage._353_",
  "u_output_stage._354_",
  "fanout33806",
  "rebuffer35936",
  "rebuffer35937",
  "rebuffer35944",
  "rebuffer42435",
  "fanout46847",
  "u_ext_fifo._1603_",
  "u_ext_fifo._1660_",
  "u_ext_fifo._1679_",
  "u_ext_fifo._1690_",
  "u_ext_fifo._1737_",
  "u_ext_fifo._1771_",
  "u_ext_fifo._1796_",
  "u_ext_fifo._1824_",
  "u_ext_fifo._1987_",
  "u_ext_fifo._2196_",
  "u_ext_fifo._2472_",
  "u_ext_fifo._2661_",
  "u_output_stage._258_",
  "u_output_stage._260_",
  "u_output_stage._268_",
  "u_output_stage._276_",
  "u_output_stage._339_",
  "u_output_stage._342_",
  "u_output_stage._348_",
  "u_output_stage._351_",
  "rebuffer35932",
  "rebuffer35948",
  "fanout46638",
  "fanout46727",
  "u_ext_fifo._1587_",
  "u_ext_fifo._1602_",
  "u_ext_fifo._1648_",
  "u_ext_fifo._1683_",
  "u_ext_fifo._1950_",
  "u_ext_fifo._1960_",
  "u_ext_fifo._2204_",
  "u_output_stage._257_",
  "u_output_stage._274_",
  "u_output_stage._275_",
  "u_output_stage._338_",
  "u_output_stage._341_",
  "u_output_stage._347_",
  "u_output_stage._350_",
  "fanout32600",
  "fanout34269",
  "rebuffer35943",
  "fanout46640",
  "u_ext_fifo._1682_",
  "u_ext_fifo._1815_",
  "u_ext_fifo._1844_",
  "u_ext_fifo._1933_",
  "u_ext_fifo._2199_",
  "u_output_stage._259_",
  "u_output_stage._267_",
  "u_output_stage._272_",
  "u_output_stage._273_",
  "u_output_stage._294_",
  "u_output_stage._340_",
  "u_output_stage._346_",
  "u_output_stage._349_",
  "fanout32599",
  "fanout32605",
  "fanout46697",
  "u_output_stage._204_",
  "u_output_stage._256_",
  "u_output_stage._262_",
  "u_output_stage._266_",
  "u_output_stage._271_",
  "u_output_stage._337_",
  "u_output_stage._344_",
  "u_output_stage._345_",
  "fanout32602",
  "fanout32604",
  "rebuffer42051",
  "u_ext_fifo._1949_",
  "u_output_stage._231_",
  "u_output_stage._265_",
  "u_output_stage._270_",
  "u_output_stage._331_",
  "u_output_stage._335_",
  "u_output_stage._211_",
  "u_output_stage._230_",
  "u_output_stage._255_",
  "u_output_stage._296_",
  "u_output_stage._314_",
  "u_output_stage._334_",
  "u_output_stage._210_",
  "u_output_stage._234_",
  "u_output_stage._254_",
  "u_output_stage._329_",
  "u_output_stage._332_",
  "u_output_stage._333_",
  "u_output_stage._207_",
  "u_output_stage._209_",
  "u_output_stage._214_",
  "u_output_stage._232_",
  "u_output_stage._233_",
  "u_output_stage._252_",
  "u_output_stage._253_",
  "u_output_stage._310_",
  "u_output_stage._313_",
  "u_output_stage._327_",
  "u_output_stage._328_",
  "u_output_stage._330_",
  "u_output_stage._206_",
  "u_output_stage._212_",
  "u_output_stage._213_",
  "u_output_stage._229_",
  "u_output_stage._248_",
  "u_output_stage._251_",
  "u_output_stage._308_",
  "u_output_stage._309_",
  "u_output_stage._312_",
  "u_output_stage._315_",
  "u_output_stage._322_",
  "u_output_stage._326_",
  "u_output_stage._195_",
  "u_output_stage._203_",
  "u_output_stage._215_",
  "u_output_stage._241_",
  "u_output_stage._245_",
  "u_output_stage._247_",
  "u_output_stage._250_",
  "u_output_stage._293_",
  "u_output_stage._297_",
  "u_output_stage._298_",
  "u_output_stage._307_",
  "u_output_stage._316_",
  "u_output_stage._325_",
  "u_output_stage._217_",
  "u_output_stage._228_",
  "u_output_stage._239_",
  "u_output_stage._240_",
  "u_output_stage._244_",
  "u_output_stage._292_",
  "u_output_stage._304_",
  "u_output_stage._306_",
  "u_output_stage._321_",
  "u_output_stage._324_",
  "u_output_stage._202_",
  "u_output_stage._218_",
  "u_output_stage._227_",
  "u_output_stage._238_",
  "u_output_stage._299_",
  "u_output_stage._303_",
  "u_output_stage._305_",
  "u_output_stage._320_",
  "u_output_stage._225_",
  "u_output_stage._226_",
  "u_output_stage._236_",
  "u_output_stage._319_",
  "u_output_stage._223_",
  "u_output_stage._235_",
  "u_output_stage._302_",
  "u_output_stage._318_",
  "u_output_stage._221_",
  "u_output_stage._222_",
  "u_output_stage._224_",
  "u_output_stage._301_",
]
reason = "release 1.2 adds EXT_SCALE by an engineering change on the layout of release 1.1, which keeps its ports, pins, outline, placement and clock tree; the 88 new registers are new clock sinks, the 10 registers of the old extrinsic pair are removed, and so are the cells of the replaced extrinsic and read-data logic"

# power and the static drop over the sustained decode of the workload run, the bench's load window,
# so that they are those of full load and not an average with the idle part that follows
[power]
from_ns = 608
to_ns = 9571

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement, so the scan ports drive nothing before layout"

# handshake flags, each into a two-flop sync_cell of the other clock
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request$*", "u_config_sync.status_acknowledge$*"]
to = ["u_config_sync.u_config_request_sync.first_stage*", "u_config_sync.u_status_acknowledge_sync.first_stage*"]
reason = "4-phase request and acknowledge between pclk and clk, each flag held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge$*", "u_config_sync.status_request$*", "u_config_sync.config_valid$*"]
to = ["u_config_sync.u_config_acknowledge_sync.first_stage*", "u_config_sync.u_status_request_sync.first_stage*", "u_config_sync.u_configured_sync.first_stage*"]
reason = "4-phase acknowledge and request from clk to pclk, and the configured level, which changes only at a clk reset or a loaded configuration"

# words held in the sending domain while the handshake runs
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_hold*"]
reason = "the configuration word is loaded in pclk at transfer start and held until the acknowledge returns, and clk loads it two clk edges after the request reaches its synchronizer at the earliest"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold*"]
reason = "the status word is loaded in clk only while the request and the synchronized acknowledge are low. A clk reset clears only the request, so loads may go on until three clk cycles after the acknowledge reaches clk, and pclk captures the word one pclk cycle after raising the acknowledge, which leaves one pclk period less three clk periods for the acknowledge and the word (specification, Clock-domain crossings)"

# resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters only the two-flop reset_sync of its own clock, which takes both edges synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released in shift, so the pins reach no register but their synchronizers' first stages"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the specification ignores pprot"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[2]", "pstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper write bytes and their strobes are never stored"
