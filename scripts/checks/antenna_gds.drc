# Antenna ratios on a GDS, macros' metal and gates included
#
# Run by scripts/checks/antenna_gds.py, which reads the limits from the technology LEF and passes
# them here with -rd. Each metal and cut layer is judged with the connectivity of the layers up to
# it alone, as the wafer stands when that layer is etched, so a driver's or a diode's diffusion
# protects a gate only from the layer that joins it on. A metal layer's figure is its side area
# (perimeter times thickness) over the gate area, a cut layer's its area over the gate area. The
# technology LEF states every limit as a function of the diffusion area joined to the net: a fixed
# ratio up to a small area and a straight line in the area above it. A net with no diffusion is held
# to the fixed ratio; a net with diffusion is held to the line, so a metal layer runs two checks.
#
# Variables: input (GDS), topcell, output (text file of violations, one a line, the metal's polygon
# last in database units), threads, and for each layer
# NAME_thickness, NAME_fixed, NAME_base and NAME_slope (the line is base + slope * diffusion area).

source($input, $topcell)
deep
threads($threads.to_i)
verbose(false)

def figure(name, key)
  value = eval("$#{name}_#{key}")
  raise "antenna-gds: no #{key} given for #{name}" if value.nil?
  value.to_f
end

# Layers of the kit's GDS map; pin shapes count as metal
diff = input(65, 20)
tap = input(65, 44)
poly = input(66, 20)
licon = input(66, 44)
layers = {
  "li1" => input(67, 20) + input(67, 16),
  "mcon" => input(67, 44),
  "met1" => input(68, 20) + input(68, 16),
  "via" => input(68, 44),
  "met2" => input(69, 20) + input(69, 16),
  "via2" => input(69, 44),
  "met3" => input(70, 20) + input(70, 16),
  "via3" => input(70, 44),
  "met4" => input(71, 20) + input(71, 16),
  "via4" => input(71, 44),
  "met5" => input(72, 20) + input(72, 16),
}
gate = poly & diff
junction = (diff - poly) + tap

out = File.open($output, "w")
report = lambda do |name, kind, result|
  result.data.each do |polygon|
    box = polygon.bbox
    ratio = polygon.property("ratio")
    limit = polygon.property("max_ratio_eff") || polygon.property("max_ratio")
    diode = polygon.property("adiodes")
    diode_area = diode.is_a?(Array) ? diode.sum : (diode || 0.0)
    out.puts [name, kind, ratio, limit, polygon.property("agate"), diode_area,
              box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
              RBA::Polygon::new(polygon).to_s].join(" ")
  end
  out.flush
  puts "antenna-gds: #{name} #{kind} checked, #{result.data.count} violations"
end

# Gates, junctions and the first local interconnect
connect(gate, poly)
connect(poly, licon)
connect(junction, licon)
stack = [["li1", nil], ["mcon", "li1"], ["met1", "mcon"], ["via", "met1"], ["met2", "via"], ["via2", "met2"],
         ["met3", "via2"], ["via3", "met3"], ["met4", "via3"], ["via4", "met4"], ["met5", "via4"]]
stack.each do |name, below|
  layer = layers[name]
  connect(below.nil? ? licon : layers[below], layer)
  fixed = figure(name, "fixed")
  base = figure(name, "base")
  slope = figure(name, "slope")
  thickness = figure(name, "thickness")
  shape = thickness > 0 ? perimeter_only(layer, thickness) : layer
  # Nets without diffusion: the fixed ratio; nets with it: the line
  report.call(name, "no-diffusion", antenna_check(gate, shape, fixed, junction))
  report.call(name, "diffusion", antenna_check(gate, shape, base, [junction, slope]))
end
out.close
