{
  "Sequential": {"internal": 1.5e-03, "switching": 1.0e-04, "leakage": 2.0e-04, "total": 1.8e-03},
  "Combinational": {"internal": 5.0e-04, "switching": 1.0e-04, "leakage": 3.0e-04, "total": 9.0e-04},
  "Clock": {"internal": 6.0e-03, "switching": 3.0e-03, "leakage": 1.0e-04, "total": 9.1e-03},
  "Macro": {"internal": 2.0, "switching": 0.0, "leakage": 4.0e-04, "total": 2.0004},
  "Pad": {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0},
  "Total": {"internal": 2.0, "switching": 0.0, "leakage": 1.0e-03, "total": 2.0122}
}
