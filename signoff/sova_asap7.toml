include = "signoff/sova_asap7.limits.toml"
design = "designs/sova_asap7.json"

# layout stage that the layout and logic checks read; -D layout=3_scan judges the placed design
[vars]
layout = "9_eco"

[files]
synth = "build/asap7/synth/netlist.v"
def = "build/asap7/$layout.def"
gds = "build/asap7/$layout.gds"

# the engineering change of release 1.2 against the final layout of release 1.1, rebuilt from its commit
[frozen]
start = "build/start/asap7/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the new registers join the clock tree and the old extrinsic registers leave it, and the cells that
# only the old extrinsic and read-data logic used are removed (the list that the change stage writes,
# build/asap7/eco_removed.txt)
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
  "u_ext_fifo._1651_",
  "u_ext_fifo._1670_",
  "u_ext_fifo._1687_",
  "u_ext_fifo._1703_",
  "remap12101",
  "u_ext_fifo._1735_",
  "u_ext_fifo._1751_",
  "u_ext_fifo._1766_",
  "u_ext_fifo._1783_",
  "remap12103",
  "u_ext_fifo._1842_",
  "u_ext_fifo._1845_",
  "u_ext_fifo._1860_",
  "u_ext_fifo._1862_",
  "load_slew10729",
  "u_ext_fifo._1878_",
  "u_ext_fifo._1880_",
  "u_ext_fifo._1890_",
  "u_ext_fifo._1865_",
  "u_ext_fifo._1905_",
  "u_ext_fifo._1907_",
  "u_ext_fifo._1917_",
  "u_ext_fifo._1932_",
  "u_ext_fifo._1934_",
  "u_ext_fifo._1944_",
  "u_ext_fifo._1959_",
  "u_ext_fifo._1961_",
  "u_ext_fifo._1971_",
  "u_ext_fifo._1985_",
  "u_ext_fifo._1987_",
  "u_ext_fifo._1997_",
  "u_ext_fifo._2012_",
  "u_ext_fifo._2014_",
  "u_ext_fifo._2024_",
  "u_ext_fifo._2039_",
  "u_ext_fifo._2041_",
  "load_slew10724",
  "u_ext_fifo._2051_",
  "u_ext_fifo._2066_",
  "u_ext_fifo._2068_",
  "load_slew10725",
  "u_ext_fifo._2078_",
  "u_ext_fifo._2092_",
  "u_ext_fifo._2094_",
  "load_slew10723",
  "u_ext_fifo._2104_",
  "u_ext_fifo._2118_",
  "u_ext_fifo._2120_",
  "load_slew10726",
  "u_ext_fifo._2130_",
  "u_ext_fifo._2144_",
  "u_ext_fifo._2146_",
  "u_ext_fifo._2156_",
  "u_ext_fifo._2171_",
  "u_ext_fifo._2173_",
  "u_ext_fifo._2183_",
  "u_ext_fifo._2197_",
  "u_ext_fifo._2199_",
  "u_ext_fifo._2209_",
  "u_ext_fifo._2223_",
  "u_ext_fifo._2225_",
  "u_ext_fifo._2235_",
  "u_ext_fifo._2250_",
  "u_ext_fifo._2252_",
  "u_ext_fifo._2262_",
  "u_ext_fifo._2277_",
  "u_ext_fifo._2279_",
  "u_ext_fifo._2289_",
  "u_ext_fifo._2303_",
  "u_ext_fifo._2305_",
  "u_ext_fifo._2315_",
  "u_ext_fifo._2329_",
  "u_ext_fifo._2331_",
  "u_ext_fifo._2341_",
  "u_ext_fifo._2355_",
  "u_ext_fifo._2357_",
  "u_ext_fifo._2367_",
  "u_ext_fifo._2381_",
  "u_ext_fifo._2383_",
  "u_ext_fifo._2393_",
  "u_ext_fifo._2407_",
  "u_ext_fifo._2409_",
  "u_ext_fifo._2419_",
  "u_ext_fifo._2433_",
  "u_ext_fifo._2435_",
  "u_ext_fifo._2445_",
  "u_ext_fifo._2459_",
  "u_ext_fifo._2461_",
  "u_ext_fifo._2471_",
  "u_ext_fifo._2485_",
  "u_ext_fifo._2487_",
  "u_ext_fifo._2497_",
  "u_ext_fifo._2511_",
  "u_ext_fifo._2513_",
  "u_ext_fifo._2523_",
  "u_ext_fifo._2537_",
  "u_ext_fifo._2539_",
  "u_ext_fifo._2549_",
  "u_ext_fifo._2561_",
  "u_ext_fifo._2563_",
  "u_ext_fifo._2565_",
  "u_ext_fifo._2575_",
  "u_ext_fifo._2577_",
  "u_ext_fifo._2587_",
  "u_ext_fifo._2589_",
  "u_ext_fifo._2591_",
  "u_ext_fifo._2601_",
  "u_ext_fifo._2603_",
  "u_ext_fifo._2613_",
  "u_ext_fifo._2615_",
  "u_ext_fifo._2617_",
  "u_ext_fifo._2627_",
  "u_ext_fifo._2639_",
  "u_ext_fifo._2641_",
  "u_ext_fifo._2643_",
  "u_ext_fifo._2653_",
  "u_ext_fifo._2655_",
  "u_ext_fifo._2667_",
  "u_ext_fifo._2669_",
  "u_ext_fifo._1847_",
  "u_ext_fifo._1850_",
  "u_ext_fifo._1853_",
  "u_ext_fifo._1856_",
  "u_ext_fifo._2679_",
  "rebuffer11061",
  "u_apb_regs._208_",
  "u_apb_regs._209_",
  "u_output_stage._258_",
  "u_output_stage._260_",
  "u_output_stage._262_",
  "u_output_stage._264_",
  "u_output_stage._321_",
  "u_output_stage._323_",
  "u_output_stage._324_",
  "u_output_stage._325_",
  "u_output_stage._329_",
  "u_ext_fifo._1594_",
  "u_ext_fifo._1601_",
  "u_ext_fifo._1606_",
  "u_ext_fifo._1650_",
  "u_ext_fifo._1669_",
  "u_ext_fifo._1686_",
  "remap12100",
  "u_ext_fifo._1708_",
  "u_ext_fifo._1713_",
  "u_ext_fifo._1714_",
  "u_ext_fifo._1715_",
  "u_ext_fifo._1716_",
  "u_ext_fifo._1734_",
  "u_ext_fifo._1750_",
  "u_ext_fifo._1765_",
  "u_ext_fifo._1782_",
  "u_ext_fifo._1788_",
  "u_ext_fifo._1793_",
  "u_ext_fifo._1794_",
  "u_ext_fifo._1795_",
  "u_ext_fifo._1796_",
  "u_ext_fifo._1840_",
  "u_ext_fifo._1843_",
  "u_ext_fifo._1844_",
  "u_ext_fifo._1858_",
  "u_ext_fifo._1877_",
  "u_ext_fifo._1879_",
  "u_ext_fifo._1889_",
  "u_ext_fifo._1904_",
  "u_ext_fifo._1906_",
  "u_ext_fifo._1916_",
  "u_ext_fifo._1931_",
  "u_ext_fifo._1933_",
  "u_ext_fifo._1943_",
  "u_ext_fifo._1958_",
  "u_ext_fifo._1960_",
  "u_ext_fifo._1970_",
  "u_ext_fifo._1984_",
  "u_ext_fifo._1986_",
  "u_ext_fifo._1996_",
  "u_ext_fifo._2011_",
  "u_ext_fifo._2013_",
  "u_ext_fifo._2023_",
  "u_ext_fifo._2038_",
  "u_ext_fifo._2040_",
  "u_ext_fifo._2050_",
  "u_ext_fifo._2065_",
  "u_ext_fifo._2067_",
  "u_ext_fifo._2077_",
  "u_ext_fifo._2091_",
  "u_ext_fifo._2093_",
  "u_ext_fifo._2103_",
  "u_ext_fifo._2117_",
  "u_ext_fifo._2119_",
  "u_ext_fifo._2129_",
  "u_ext_fifo._2143_",
  "u_ext_fifo._2145_",
  "u_ext_fifo._2155_",
  "u_ext_fifo._2170_",
  "u_ext_fifo._2172_",
  "u_ext_fifo._2182_",
  "u_ext_fifo._2196_",
  "u_ext_fifo._2198_",
  "u_ext_fifo._2208_",
  "u_ext_fifo._2222_",
  "u_ext_fifo._2224_",
  "u_ext_fifo._2234_",
  "u_ext_fifo._2249_",
  "u_ext_fifo._2251_",
  "u_ext_fifo._2261_",
  "u_ext_fifo._2276_",
  "u_ext_fifo._2278_",
  "u_ext_fifo._2288_",
  "u_ext_fifo._2302_",
  "u_ext_fifo._2304_",
  "u_ext_fifo._2314_",
  "u_ext_fifo._2328_",
  "u_ext_fifo._2330_",
  "u_ext_fifo._2340_",
  "u_ext_fifo._2354_",
  "u_ext_fifo._2356_",
  "u_ext_fifo._2366_",
  "u_ext_fifo._2380_",
  "u_ext_fifo._2382_",
  "u_ext_fifo._2392_",
  "u_ext_fifo._2406_",
  "u_ext_fifo._2408_",
  "u_ext_fifo._2418_",
  "u_ext_fifo._2432_",
  "u_ext_fifo._2434_",
  "u_ext_fifo._2444_",
  "u_ext_fifo._2458_",
  "u_ext_fifo._2460_",
  "u_ext_fifo._2470_",
  "u_ext_fifo._2484_",
  "u_ext_fifo._2486_",
  "u_ext_fifo._2496_",
  "u_ext_fifo._2510_",
  "u_ext_fifo._2512_",
  "u_ext_fifo._2522_",
  "u_ext_fifo._2536_",
  "u_ext_fifo._2538_",
  "u_ext_fifo._2548_",
  "u_ext_fifo._2559_",
  "u_ext_fifo._2562_",
  "u_ext_fifo._2564_",
  "u_ext_fifo._2574_",
  "u_ext_fifo._2576_",
  "u_ext_fifo._2585_",
  "u_ext_fifo._2588_",
  "u_ext_fifo._2590_",
  "u_ext_fifo._2600_",
  "u_ext_fifo._2602_",
  "u_ext_fifo._2611_",
  "u_ext_fifo._2614_",
  "u_ext_fifo._2616_",
  "u_ext_fifo._2626_",
  "u_ext_fifo._2637_",
  "u_ext_fifo._2640_",
  "u_ext_fifo._2642_",
  "u_ext_fifo._2652_",
  "u_ext_fifo._2654_",
  "u_ext_fifo._2666_",
  "u_ext_fifo._2668_",
  "u_ext_fifo._2678_",
  "u_output_stage._255_",
  "u_output_stage._257_",
  "u_output_stage._259_",
  "u_output_stage._261_",
  "u_output_stage._263_",
  "u_output_stage._320_",
  "u_output_stage._322_",
  "load_slew10720",
  "load_slew10721",
  "load_slew10727",
  "rebuffer11060",
  "u_ext_fifo._1633_",
  "u_ext_fifo._1637_",
  "u_ext_fifo._1641_",
  "u_ext_fifo._1645_",
  "u_ext_fifo._1649_",
  "remap12098",
  "remap12099",
  "u_ext_fifo._1692_",
  "u_ext_fifo._1697_",
  "u_ext_fifo._1698_",
  "u_ext_fifo._1699_",
  "u_ext_fifo._1700_",
  "u_ext_fifo._1704_",
  "u_ext_fifo._1705_",
  "u_ext_fifo._1706_",
  "u_ext_fifo._1707_",
  "u_ext_fifo._1709_",
  "u_ext_fifo._1710_",
  "u_ext_fifo._1711_",
  "u_ext_fifo._1712_",
  "u_ext_fifo._1729_",
  "u_ext_fifo._1733_",
  "u_ext_fifo._1745_",
  "u_ext_fifo._1749_",
  "u_ext_fifo._1761_",
  "u_ext_fifo._1762_",
  "u_ext_fifo._1763_",
  "u_ext_fifo._1764_",
  "remap12102",
  "u_ext_fifo._1784_",
  "u_ext_fifo._1785_",
  "u_ext_fifo._1786_",
  "u_ext_fifo._1787_",
  "u_ext_fifo._1789_",
  "u_ext_fifo._1790_",
  "u_ext_fifo._1791_",
  "u_ext_fifo._1792_",
  "u_ext_fifo._1837_",
  "u_ext_fifo._1841_",
  "u_ext_fifo._1859_",
  "u_output_stage._251_",
  "u_output_stage._253_",
  "u_output_stage._254_",
  "u_output_stage._256_",
  "u_output_stage._317_",
  "u_output_stage._318_",
  "u_output_stage._319_",
  "u_ext_fifo._1615_",
  "u_ext_fifo._1622_",
  "u_ext_fifo._1627_",
  "u_ext_fifo._1632_",
  "u_ext_fifo._1658_",
  "u_ext_fifo._1663_",
  "u_ext_fifo._1664_",
  "u_ext_fifo._1665_",
  "u_ext_fifo._1666_",
  "u_ext_fifo._1675_",
  "u_ext_fifo._1680_",
  "u_ext_fifo._1681_",
  "u_ext_fifo._1682_",
  "u_ext_fifo._1683_",
  "u_ext_fifo._1688_",
  "u_ext_fifo._1689_",
  "u_ext_fifo._1690_",
  "u_ext_fifo._1691_",
  "u_ext_fifo._1693_",
  "u_ext_fifo._1694_",
  "u_ext_fifo._1695_",
  "u_ext_fifo._1696_",
  "u_ext_fifo._1724_",
  "u_ext_fifo._1725_",
  "u_ext_fifo._1726_",
  "u_ext_fifo._1727_",
  "u_ext_fifo._1728_",
  "u_ext_fifo._1730_",
  "u_ext_fifo._1731_",
  "u_ext_fifo._1732_",
  "u_ext_fifo._1740_",
  "u_ext_fifo._1741_",
  "u_ext_fifo._1742_",
  "u_ext_fifo._1743_",
  "u_ext_fifo._1744_",
  "u_ext_fifo._1746_",
  "u_ext_fifo._1747_",
  "u_ext_fifo._1748_",
  "u_ext_fifo._1756_",
  "u_ext_fifo._1757_",
  "u_ext_fifo._1758_",
  "u_ext_fifo._1759_",
  "u_ext_fifo._1760_",
  "u_ext_fifo._1771_",
  "u_ext_fifo._1776_",
  "u_ext_fifo._1777_",
  "u_ext_fifo._1778_",
  "u_ext_fifo._1779_",
  "u_output_stage._252_",
  "u_output_stage._312_",
  "u_output_stage._316_",
  "u_ext_fifo._1654_",
  "u_ext_fifo._1655_",
  "u_ext_fifo._1656_",
  "u_ext_fifo._1657_",
  "u_ext_fifo._1659_",
  "u_ext_fifo._1660_",
  "u_ext_fifo._1661_",
  "u_ext_fifo._1662_",
  "u_ext_fifo._1671_",
  "u_ext_fifo._1672_",
  "u_ext_fifo._1673_",
  "u_ext_fifo._1674_",
  "u_ext_fifo._1676_",
  "u_ext_fifo._1677_",
  "u_ext_fifo._1678_",
  "u_ext_fifo._1679_",
  "u_ext_fifo._1720_",
  "u_ext_fifo._1721_",
  "u_ext_fifo._1722_",
  "u_ext_fifo._1723_",
  "u_ext_fifo._1736_",
  "u_ext_fifo._1737_",
  "u_ext_fifo._1738_",
  "u_ext_fifo._1739_",
  "u_ext_fifo._1752_",
  "u_ext_fifo._1753_",
  "u_ext_fifo._1754_",
  "u_ext_fifo._1755_",
  "u_ext_fifo._1767_",
  "u_ext_fifo._1768_",
  "u_ext_fifo._1769_",
  "u_ext_fifo._1770_",
  "u_ext_fifo._1772_",
  "u_ext_fifo._1773_",
  "u_ext_fifo._1774_",
  "u_ext_fifo._1775_",
  "u_output_stage._244_",
  "u_output_stage._250_",
  "u_output_stage._303_",
  "u_output_stage._313_",
  "u_output_stage._314_",
  "u_output_stage._315_",
  "u_output_stage._248_",
  "u_output_stage._249_",
  "u_output_stage._311_",
  "u_output_stage._195_",
  "u_output_stage._243_",
  "u_output_stage._245_",
  "u_output_stage._246_",
  "u_output_stage._247_",
  "u_output_stage._309_",
  "u_output_stage._310_",
  "u_output_stage._204_",
  "u_output_stage._240_",
  "u_output_stage._242_",
  "u_output_stage._301_",
  "u_output_stage._302_",
  "u_output_stage._305_",
  "u_output_stage._306_",
  "u_output_stage._308_",
  "u_output_stage._203_",
  "u_output_stage._239_",
  "u_output_stage._241_",
  "u_output_stage._299_",
  "u_output_stage._304_",
  "u_output_stage._307_",
  "u_output_stage._238_",
  "u_output_stage._269_",
  "u_output_stage._300_",
  "u_output_stage._201_",
  "u_output_stage._237_",
  "u_output_stage._298_",
  "u_output_stage._200_",
  "u_output_stage._205_",
  "u_output_stage._235_",
  "u_output_stage._236_",
  "u_output_stage._297_",
  "u_output_stage._194_",
  "u_output_stage._199_",
  "u_output_stage._231_",
  "u_output_stage._233_",
  "u_output_stage._295_",
  "u_output_stage._296_",
  "u_output_stage._188_",
  "u_output_stage._230_",
  "u_output_stage._232_",
  "u_output_stage._234_",
  "u_output_stage._267_",
  "u_output_stage._293_",
  "u_output_stage._294_",
  "u_output_stage._187_",
  "u_output_stage._229_",
  "u_output_stage._292_",
  "u_output_stage._225_",
  "u_output_stage._226_",
  "u_output_stage._228_",
  "u_output_stage._291_",
  "u_output_stage._223_",
  "u_output_stage._288_",
  "u_output_stage._290_",
  "u_output_stage._222_",
  "u_output_stage._266_",
  "u_output_stage._287_",
  "u_output_stage._289_",
  "u_output_stage._193_",
  "u_output_stage._221_",
  "u_output_stage._286_",
  "u_output_stage._217_",
  "u_output_stage._220_",
  "u_output_stage._285_",
  "u_output_stage._192_",
  "u_output_stage._215_",
  "u_output_stage._218_",
  "u_output_stage._283_",
  "u_output_stage._284_",
  "u_output_stage._214_",
  "u_output_stage._280_",
  "u_output_stage._281_",
  "u_output_stage._282_",
  "u_output_stage._213_",
  "u_output_stage._279_",
  "u_output_stage._212_",
  "u_output_stage._278_",
  "u_output_stage._208_",
  "u_output_stage._210_",
  "u_output_stage._211_",
  "u_output_stage._273_",
  "u_output_stage._277_",
]
reason = "release 1.2 adds EXT_SCALE by an engineering change on the layout of release 1.1, which keeps its ports, pins, outline, placement and clock tree; the 88 new registers are new clock sinks, the 10 registers of the old extrinsic pair are removed, and so are the cells of the replaced extrinsic and read-data logic"

# power and the static drop over the sustained decode of the workload run, the bench's load window,
# so that they are those of full load and not an average with the idle part that follows
[power]
from_ns = 233
to_ns = 2026

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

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
