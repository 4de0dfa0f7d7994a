# =============================================================================
# interfaces.sdc            port drivers, loads and budgets
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set port_driver  sg13g2_buf_4
set port_load_pf 0.010

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load_pf [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# -----------------------------------------------------------------------------
# Raster input (clk)
# -----------------------------------------------------------------------------

set raster_in  [get_ports {rin_valid rin_data[*]}]
set raster_out [get_ports rin_ready]
set_input_delay  {*}$core -max 3.5 $raster_in
set_input_delay  {*}$core -min 0.0 $raster_in
set_output_delay {*}$core -max 3.5 $raster_out
set_output_delay {*}$core -min 0.0 $raster_out

# -----------------------------------------------------------------------------
# Fill request and response (clk)
# -----------------------------------------------------------------------------

set fill_in  [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*] fill_rsp_tag[*]}]
set fill_out [get_ports {fill_req_valid fill_req_addr[*] fill_req_tag[*] fill_req_level[*] fill_rsp_ready}]
set_input_delay  {*}$core -max 2.5 $fill_in
set_input_delay  {*}$core -min 0.0 $fill_in
set_output_delay {*}$core -max 2.5 $fill_out
set_output_delay {*}$core -min 0.0 $fill_out

# -----------------------------------------------------------------------------
# Pixel output (clk)
# -----------------------------------------------------------------------------

set pixel_in  [get_ports pix_ready]
set pixel_out [get_ports {pix_valid pix_data[*]}]
set_input_delay  {*}$core -max 3.2 $pixel_in
set_input_delay  {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 3.2 $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out

# -----------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# -----------------------------------------------------------------------------

set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric -max 7.0 $ahb_in
set_input_delay  {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 7.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# The fabric releases hresetn on an hclk edge and the fabric registers use it
# without a synchronizer, so its release is timed as recovery and removal.
set_input_delay {*}$fabric -max 7.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# -----------------------------------------------------------------------------
# Scan (chains 0 to 6 on clk, chain 7 on hclk)
# -----------------------------------------------------------------------------

set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_ns    [expr {0.25 * $period(clk)}]
set fabric_scan_ns  [expr {0.25 * $period(hclk)}]
set_input_delay  {*}$core   -max $core_scan_ns   $core_scan_in
set_input_delay  {*}$core   -min 0.0             $core_scan_in
set_output_delay {*}$core   -max $core_scan_ns   $core_scan_out
set_output_delay {*}$core   -min 0.0             $core_scan_out
set_input_delay  {*}$fabric -max $fabric_scan_ns [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0.0             [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_scan_ns [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0             [get_ports {scan_out[7]}]
